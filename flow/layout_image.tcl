# Picture of the placed rob, drawn from its DEF with the units in colors and the power grid hidden

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/placed.def

# one highlight color per unit, in the GUI's order: green, yellow, cyan, magenta, red, dark green, dark magenta
set units {
  {*u_core?u_tracker?*}
  {*u_core?u_slot_table?*}
  {*u_core?u_depcheck?*}
  {*u_core?u_release?*}
  {*u_core?u_output_stage?* *u_rsp_fifo?*}
  {*u_desc_cross?* *u_out_queue?*}
  {*u_ring_node?* *u_core?u_counters?* *u_counter_snapshot?* *u_class_map_copy?* *u_credit_limit_copy?*}
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set color 0
  foreach patterns $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $color
        break
      }
    }
    incr color
  }
}

foreach hidden {Nets/Power Nets/Ground Layers/* Instances/Physical/*} {
  gui::set_display_controls $hidden visible false
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit

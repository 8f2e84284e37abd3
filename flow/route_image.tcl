# Picture of the routed rob, drawn from its final DEF with the signal layers shown and the grid hidden

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def

foreach hidden {Nets/Power Nets/Ground Instances/Physical/*} {
  gui::set_display_controls $hidden visible false
}
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls Layers/$layer visible false
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit

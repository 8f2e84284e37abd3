# Picture of the routed rob, drawn from a routed DEF with the signal wires shown and the grid hidden

source [file dirname [info script]]/settings.tcl

proc fail {text} {
  puts "FAIL routed picture: $text"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$layout_dir/final.def"}]
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grid and physical cells
# The supplies are special wires, which the net controls alone leave drawn.
foreach hidden {Nets/Power Nets/Ground Instances/Physical/* "Shape Types/Special Routing/Segments"
                "Shape Types/Special Routing/Vias" Misc/Instances/Pins Misc/Instances/Blockages} {
  gui::set_display_controls $hidden visible false
}

proc show_layers {last} {
  gui::set_display_controls Layers/* visible false
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $last} {
      gui::set_display_controls Layers/[$layer getName] visible true
    }
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      set below [$layer getLowerLayer]
      set above [$layer getUpperLayer]
      if {$below ne "NULL" && $above ne "NULL" && [$above getRoutingLevel] <= $last} {
        gui::set_display_controls Layers/[$layer getName] visible true
      }
    }
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# whole die
# Signals fill M4 to M7 over nearly the whole die, so the die is drawn with M1 to M3 only, which
# show the pin channels of the macro rows; IMAGE_TOP_LEVEL draws more.
if {![info exists ::env(IMAGE_INSTANCES)]} {
  show_layers [expr {[info exists ::env(IMAGE_TOP_LEVEL)] ? $::env(IMAGE_TOP_LEVEL) : 3}]
  set die [$block getDieArea]
  save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    -width $::env(IMAGE_WIDTH) $::env(IMAGE)
  exit
}

# area around listed instances
# IMAGE_INSTANCES names a file of instance names, one a line, as in the netlist. The picture
# takes their bounding box with IMAGE_MARGIN um around it (5 by default), with M1 to M7 drawn
# and the instances highlighted.
set names {}
set in [open $::env(IMAGE_INSTANCES)]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend names $line
  }
}
close $in
if {[llength $names] == 0} {
  fail "no instance named in $::env(IMAGE_INSTANCES)"
}
set missing {}
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # A DEF keeps the escapes of the bus brackets in the names.
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of [llength $names] instances not in $def ([join [lrange $missing 0 4] {, }])"
}
set margin [expr {[info exists ::env(IMAGE_MARGIN)] ? $::env(IMAGE_MARGIN) : 5}]
set x0 [expr {[microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]] - $margin}]
set y0 [expr {[microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]] - $margin}]
set x1 [expr {[microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]] + $margin}]
set y1 [expr {[microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]] + $margin}]
show_layers 7
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(IMAGE_WIDTH) $::env(IMAGE)
puts [format "routed picture: %d instances, area %.2f %.2f %.2f %.2f um" [llength $names] $x0 $y0 $x1 $y1]
exit

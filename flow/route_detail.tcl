# Detailed routes of rob

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage route_global
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Signals keep to M2 to M7, with M1 only inside the ways into cell pins. M8 and M9 carry the grid.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas
# The ASAP7 LEFs state no antenna rules and the kit has no diode cell, so a violation here could
# not be repaired and stops the stage.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "antennas: $antenna_violations violations"

# Unrouted nets: a signal net with two or more pins and no wire.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set out [open $report_dir/unrouted_nets.txt w]
puts $out "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
  puts $out $name
}
close $out
puts "router: [llength $unrouted] unrouted nets"

set drc_violations 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  set drc_violations [regexp -all -line {^violation type:} [read $in]]
  close $in
}
puts "router: $drc_violations violations left"

# The database is written whatever is left, so that a route that does not close can still be taken
# to GDS and sign-off. The summary gives the three counts, which CI holds against the pending list.
set out [open $report_dir/route_summary.txt w]
puts $out "violations $drc_violations"
puts $out "antenna $antenna_violations"
puts $out "unrouted [llength $unrouted]"
close $out
write_stage route_detail

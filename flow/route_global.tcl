# Global routes of rob, with timing repaired on their parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage cts
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Long nets from the memory macros' outputs keep to M5 to M7, over the macros, whose obstructions
# end at M4. In Routing run 18 global routing laid the far buffer bank's read nets partly on M2 to
# M4 along the strip between the macro rows; the router then jogged them there (up to 500 pieces
# of wire), and the read of bank 3 to the output stage took 327 ps of wire for 153 um, against
# 69 ps for a 125 um net on M5 and M6 in release 1.1. Ways into pins may leave the range. A net
# counts as long when the half perimeter of its pins reaches long_macro_net_span um.
set long_macro_net_span 60.0
set long_macro_net_layers M5-M7
set long_macro_nets {}
set microns [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
    if {$span >= $long_macro_net_span} {
      lappend long_macro_nets [$net getName]
    }
  }
}
puts "route_global: [llength $long_macro_nets] macro output nets of $long_macro_net_span um or more\
  keep to $long_macro_net_layers"
hook long_macro_net_layers

global_route -congestion_report_file $report_dir/congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage route_global_first

# repair
global_route -start_incremental
repair_design
# Setup and hold are repaired in one call. Apart, the setup repair was taken back whole because
# it cost hold slack (RSZ-9930), after it had reached -31 ps.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage route_global
report_congestion $report_dir/congestion.rpt $report_dir/route_global_congestion.txt

write_stage route_global

# Global routes of rob, with timing repaired on their parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage cts
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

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

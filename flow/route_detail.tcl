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
set drc_report $report_dir/route_detail_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The database is written whatever is left, for the repair stage that follows.
report_route_result $drc_report $report_dir/route_detail_summary.txt
write_stage route_detail

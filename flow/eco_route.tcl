# Detailed routes of the ECO: the nets that it made or changed, from the wires the others keep

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage eco_patch
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set drc_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
report_route_result $drc_report $report_dir/eco_route_summary.txt
write_stage eco_route

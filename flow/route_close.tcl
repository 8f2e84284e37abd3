# Closing route of rob: the router goes on from the repair stage's wires until no violation is
# left, then the final wires are checked

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage route_eco
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The repair stage's rounds route only the nets that they change, within a time limit, and can
# leave a few shorts where nets routed again meet (Routing run 20: 6 shorts on M6). The router
# mends them from its own wires, which it moves only round the violations.
set drc_report $report_dir/route_close_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_repair_options]

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
report_stage route_close
write_stage route_close

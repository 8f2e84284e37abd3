# Fill, final database and DEF, and timing on extracted parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/port_budgets.tcl

read_stage route_fix
set ::clock_tree_built 1
read_scenes
set_wire_values

# fill
# The rows take fillers of the threshold of the cells beside them, so all three flavours are offered.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Extraction drops the router's patches, so the database and the DEF are written before it.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# route left as the detailed-route stage reports it
set route_faults 0
set in [open $report_dir/route_summary.txt]
foreach {kind count} [read $in] {
  incr route_faults $count
}
close $in

# One set of rules serves every corner. Each scene reads the parasitics for itself, or the fast
# corner keeps the slow one's. On a route with violations the extraction goes on past the shorts
# and opens that they make, and the slacks below are then estimates; the note says which.
set extraction_options {}
if {$route_faults > 0} {
  set extraction_options [hook faulty_route_extraction_options]
}
set out [open $report_dir/final_extraction.txt w]
if {$route_faults > 0} {
  puts $out "estimate: the route has $route_faults violations, antenna violations and unrouted nets"
} else {
  puts $out "extracted: the route is clean"
}
close $out
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $layout_dir/final.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/final.spef
}
read_port_budgets
report_stage final
report_slack_items $report_dir/final_slack_items.txt

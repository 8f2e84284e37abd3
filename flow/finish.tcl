# Fill, final database and DEF, and timing on extracted parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage route_detail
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

# One set of rules serves every corner. Each scene reads the parasitics for itself, or the fast
# corner keeps the slow one's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/final.spef
}
report_stage final
report_slack_items $report_dir/final_slack_items.txt

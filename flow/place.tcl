# Legal placement of rob

source [file dirname [info script]]/settings.tcl

read_stage scan_stitch
read_slow_libraries
read_sdc $::env(FUNC_SDC)
set_wire_values
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en and the other case-analysis ports need their buffer trees too
estimate_parasitics -placement
repair_design -case_ports

# setup only; hold waits for the clock trees
repair_timing -setup

detailed_placement
improve_placement
check_placement
report_design_area

write_stage place
write_def $layout_dir/placed.def

# Clock trees of rob, with setup and hold repaired behind them

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage place
read_scenes
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock trees
# Each macro clock pin hangs behind its own clock gate, which the tree builder balances as a gated
# branch of the register tree. The macros then arrive within the spread of the registers around
# them, so their pins are left connected.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[hook clock_tree_options]
report_cts -out_file $report_dir/cts.rpt

# The port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene func_slow
estimate_parasitics -placement
report_clock_trees $report_dir/cts_built_clocks.txt {func_slow}

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_stage cts

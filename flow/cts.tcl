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

# Ports that still reach anything but a buffer or inverter once setup and hold are repaired get a
# buffer at the pin: the ring inputs, which meet their registers directly, a few single inputs and
# the gated scan outputs (59 ports in Sign-off run 2). Buffering every port at placement took 1,226
# buffers and crowded the FIFO strip (Routing run 5).
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set direction [get_property $port direction]
  set logic 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq ($direction eq "input" ? "output" : "input")} {
      continue
    }
    set cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [[[ord::get_db_block] findBTerm [get_name $port]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  insert_buffer -buffer_cell $port_buffer_cell -net $net -location $location \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "port buffers: $port_buffers"

detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_stage cts

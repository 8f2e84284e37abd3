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

# spare flops on the nearest lclk leaf of the tree
set spare_flops [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*_dffasrhqnx1_*]
set leaf_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match {u_core.*} $name] || ![string match SDFH* [[$inst getMaster] getName]]
      || [regexp {\.(tag_q|hash_q|pred_q|queue_q)\[} $name]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaf_flops [list {*}[$inst getLocation] $net]
    }
  }
}
foreach name $spare_flops {
  set spare [[ord::get_db_block] findInst $name]
  lassign [$spare getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaf_flops {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set clock_iterm [$spare findITerm CLK]
  set tie_net [$clock_iterm getNet]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $clock_iterm disconnect
  $tie_net setDoNotTouch 1
  $clock_iterm connect $best
  $spare setDoNotTouch 1
}
puts "spare flops: [llength $spare_flops] hung on lclk leaves"

# The port budgets count from the mean arrival at the registers, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene func_slow
estimate_parasitics -placement
report_clock_trees $report_dir/cts_built_clocks.txt {func_slow}

# Ports that still reach anything but a buffer or inverter get a buffer at the pin: the ring inputs,
# which meet their registers directly, a few single inputs and the gated scan outputs (59 ports in
# Sign-off run 2). Buffering every port at placement took 1,226 buffers and crowded the FIFO strip
# (Routing run 5). Ports that meet logic get theirs ahead of the repair, which then times and sizes
# them: put in after it, the buffer on noc_rsp_ready added 57 ps to the NoC ports' budget paths
# unrepaired (Clock tree run 5). Ports that meet only registers wait for the hold repair, which
# buffers most of them; buffering all 648 first crowded the strip to 16,870 router violations
# (Routing run 17). The second pass takes every port still left on logic.
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc buffer_ports {registers_too} {
global port_buffer_cell port_buffers dbu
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
    if {!$registers_too && [regexp {^(SDF|DFF)} [get_name $cell]]} {
      continue
    }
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
}

buffer_ports 0

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

buffer_ports 1
puts "port buffers: $port_buffers"

detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts

write_stage cts

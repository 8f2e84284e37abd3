# Useful skew on the routed database of rob: earlier clocks for the memories and registers that
# launch late paths, later ones for the registers that capture them
#
# Each bank pair of the buffer row takes its clock from its own gate, which hangs on a leaf of the
# lclk tree and drives each macro through one more buffer. On Routing run 25's database the pairs
# were clocked 329 to 346 ps after the root at SS, against a mean of about 330 ps at the
# registers, and the far reads of banks 0, 2 and 3 to the output stage missed setup by 39 to
# 95 ps in the flow's timing while the writes into the same pairs had 48 to 102 ps to spare. The
# tag search's launch register a1_tag[10] was clocked at 346 ps and missed by 46 ps, with 116 ps
# to spare on its own inputs. A memory or register clocked earlier gives its late paths that time
# and takes it from the paths into it; its inputs gain hold slack. So the gate of each pair whose
# reads miss, and each register that launches a missed path, moves its clock input to the net one
# or two buffers up the tree, as far as its inputs keep their margin and the lclk tree's skew,
# macros included, stays within the specification's 60 ps. A register behind a clock gate moves
# at most to the gate's output, since the walk up the tree passes buffers alone. Where one buffer
# up is too far, the registers that capture the group's late paths may instead be clocked later
# by a clock buffer of their own, where their own paths out have the slack for it. The changed
# clock nets are routed again, and the nets of router violations after that as in the closing
# stages.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/route_attempts.tcl
source [file dirname [info script]]/port_budgets.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# in ps: the skew that the move may leave on the lclk tree (the specification's 60 ps, with 3 ps for
# the new wire), and the least shift that is worth a move
set skew_budget 57
set least_shift 8
# setup slack in ps that a moved group's writes keep: the margin stage's margin and 5 ps for the
# closing ECO's changes
set write_margin 15
# registers that launch missed paths, the worst first, that are looked at
set late_register_limit 20
# the clock buffer put before registers that capture missed paths, and the least room in ps that
# such a register needs for it (its delay at SS with a short wire)
set capture_buffer BUFx4f_ASAP7_75t_SL
set capture_delay 20

read_stage route_grid
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
write_spef $layout_dir/route_skew_before.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/route_skew_before.spef
}
read_port_budgets
report_slack_table $report_dir/route_skew_before_slack.txt

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The window of lclk arrivals comes from the registers alone, gates and macros left out. The bank
# pairs are moved into it below, so the tree check, which counts the macros too, sees the same one.
set latest ""
set earliest ""
set latest_macro ""
foreach pin [all_registers -clock_pins -rise_clock [get_clocks lclk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [clock_arrival $pin lclk func_slow]
  if {$arrival eq ""} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    if {$latest_macro eq "" || $arrival > $latest_macro} {
      set latest_macro $arrival
    }
  } else {
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
}
set earliest_allowed [expr {$latest - $skew_budget}]
# the latest clock that a memory may keep: within the skew budget of the earliest register and
# 3 ps under the specification's 380 ps of insertion
set latest_allowed [expr {min($earliest + $skew_budget, 377.0)}]
puts [format "route_skew: lclk at SS from %.1f to %.1f ps at the registers and up to %.1f ps at the macros, so no bank clock before %.1f ps or after %.1f ps" \
  $earliest $latest $latest_macro $earliest_allowed $latest_allowed]

# Groups whose clock may move: each bank pair with its gate's clock input, and each register that
# launches a path that misses setup, with its own clock pin. A register behind a clock gate only
# moves up to the gate's output, since the walk up the tree passes buffers alone.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  set gate [[driver_of [[input_of $leaf] getNet]] getInst]
  set gate_name [$gate getName]
  if {![dict exists $groups $gate_name]} {
    dict set groups $gate_name [dict create iterm [clock_input $gate] sinks {}]
  }
  dict set groups $gate_name sinks [concat [dict get $groups $gate_name sinks] [list $inst]]
}
set late_registers 0
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 600 -endpoint_path_count 4 \
                -unique_paths_to_endpoint -slack_max 0 -sort_by_slack] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port] || [get_name [get_property $path startpoint_clock]] ne "lclk"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[[$inst getMaster] isBlock] || [dict exists $groups [$inst getName]] || $late_registers >= $late_register_limit} {
    continue
  }
  dict set groups [$inst getName] [dict create iterm [clock_input $inst] sinks [list $inst]]
  incr late_registers
}

set touched {}
set moves 0

# Later clocks for registers that capture missed paths: a register clocked early whose own paths
# out have slack gets a clock buffer before its clock pin, one buffer for the chosen pins of each
# clock net, as long as its clock stays within the latest arrival of the tree. The far reads of
# the buffer banks end at the output stage's c6_data registers, clocked at about 304 ps, and the
# tag search at a2_tag_group, at about 307 ps.
set delayed {}
set new_buffers {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 600 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port] || [get_name [get_property $path endpoint_clock]] ne "lclk"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if {[[$inst getMaster] isBlock] || [dict exists $groups [$inst getName]] || [dict exists $delayed [$inst getName]]} {
    continue
  }
  set clock_iterm [clock_input $inst]
  if {$clock_iterm eq ""} {
    continue
  }
  set clock_pin [get_pins [pin_name $clock_iterm]]
  set read [worst_slack [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 -from $clock_pin]]
  if {$read eq ""} {
    set read 1e9
  }
  set arrival [clock_arrival $clock_pin lclk func_slow]
  set room [expr {min($read - $write_margin, $latest - $arrival)}]
  if {$room < $capture_delay} {
    continue
  }
  dict set delayed [$inst getName] [list [$clock_iterm getNet] $clock_iterm]
  puts [format "route_skew: %s captures at %.1f ps a path at %.1f ps, with %.1f ps out: clocked later" \
    [$inst getName] $arrival [get_property $path slack] $read]
}
set by_net [dict create]
dict for {name item} $delayed {
  lassign $item net iterm
  dict lappend by_net [$net getName] $iterm
}
set index 0
dict for {net_name iterms} $by_net {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set pins [get_pins [lmap iterm $iterms {pin_name $iterm}]]
  set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $capture_buffer -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name capture_delay_$index \
    -net_name capture_delay_net_$index]]]
  lappend new_buffers $buffer
  lappend touched $net_name
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  incr moves
  puts "route_skew: [$buffer getName] on $net_name clocks [llength $iterms] registers later"
  incr index
}
if {[llength $new_buffers] > 0} {
  # only the new buffers move in legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_buffers} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

dict for {group_name group} $groups {
  set clock_iterm [dict get $group iterm]
  set writes {}
  set reads {}
  set arrival ""
  set last_arrival ""
  foreach sink [dict get $group sinks] {
    set name [$sink getName]
    set sink_clock [get_pins $name/[[[clock_input $sink] getMTerm] getName]]
    set write [worst_slack [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 \
      -to [get_pins -quiet "$name/*" -filter "direction == input"]]]
    set read [worst_slack [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 \
      -from $sink_clock]]
    if {$write eq ""} {
      set write 1e9
    }
    lappend writes $write
    lappend reads $read
    set sink_arrival [clock_arrival $sink_clock lclk func_slow]
    if {$arrival eq "" || $sink_arrival < $arrival} {
      set arrival $sink_arrival
    }
    if {$last_arrival eq "" || $sink_arrival > $last_arrival} {
      set last_arrival $sink_arrival
    }
  }
  set write [tcl::mathfunc::min {*}$writes]
  set read [tcl::mathfunc::min {*}$reads]
  # the largest shift that leaves the group's writes their margin and the tree its skew budget
  set want [expr {min($write - $write_margin, $arrival - $earliest_allowed)}]
  # A memory that the tree builder clocked late stretches the tree past its skew and insertion
  # limits (bank 3 at 391.5 ps against registers from 314.9 to 362.2 ps in Routing run 27). It
  # moves up by the least step that brings it back inside, whatever its writes keep; the closing
  # ECO repairs those.
  set least $least_shift
  set outside [expr {[[[lindex [dict get $group sinks] 0] getMaster] isBlock] && $last_arrival > $latest_allowed}]
  if {$outside} {
    set least [expr {$last_arrival - $latest_allowed}]
    set want [expr {$arrival - $earliest_allowed}]
  }
  puts [format "route_skew: %s, clock %.1f ps, write slack %.1f ps, read slack %.1f ps, shift allowed %.1f ps" \
    $group_name $arrival $write $read $want]
  if {!$outside && ($read >= 0 || $want < $least_shift)} {
    continue
  }
  # up the tree from the clock input: each buffer's input net is a candidate
  set now [clock_arrival [get_pins [pin_name $clock_iterm]] lclk func_slow]
  set net [$clock_iterm getNet]
  set choice ""
  set first_shift ""
  for {set level 1} {$level <= 2} {incr level} {
    set buffer [[driver_of $net] getInst]
    set buffer_input [input_of $buffer]
    if {$buffer_input eq "" || ![string match *BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set upstream [clock_arrival [get_pins [pin_name $buffer_input]] lclk func_slow]
    set shift [expr {$now - $upstream}]
    if {$first_shift eq ""} {
      set first_shift $shift
    }
    if {$shift > $want} {
      break
    }
    set net [$buffer_input getNet]
    set choice [list $net $shift]
    if {$outside && $shift >= $least} {
      break
    }
  }
  if {$choice eq ""} {
    puts [format "route_skew: %s stays, since one buffer up the tree (%s ps) is more than the shift allowed" \
      $group_name [expr {$first_shift eq "" ? "none" : [format %.1f $first_shift]}]]
    continue
  }
  lassign $choice new_net shift
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $new_net
  lappend touched [$old_net getName] [$new_net getName]
  incr moves
  puts [format "route_skew: %s moves from %s to %s, %.1f ps earlier" $group_name [$old_net getName] \
    [$new_net getName] $shift]
}

proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $in
  return $names
}

proc route_again {names} {
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # The spare cells are dont_touch, and their pins stay connected.
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_route -end_incremental
}

if {$moves > 0} {
  route_again [lsort -unique $touched]
  set drc_report $report_dir/route_skew_drc_0.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_repair_options]
} else {
  set drc_report $report_dir/route_skew_drc_0.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_check_options]
}
set kept_count [violation_count $drc_report]
puts "route_skew: $moves clock pins moved or buffered, $kept_count router violations"
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  attempt_begin
  puts "route_skew: attempt $attempt routes the [llength $names] nets of the violations again: [join $names]"
  route_again $names
  set attempt_report $report_dir/route_skew_drc_$attempt.rpt
  detailed_route -output_drc $attempt_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_repair_options]
  if {![attempt_end route_skew $attempt $kept_count $attempt_report]} {
    break
  }
  set drc_report $attempt_report
  set kept_count [violation_count $drc_report]
}

set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
write_spef $layout_dir/route_skew_after.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/route_skew_after.spef
}
read_port_budgets
dict for {group_name group} $groups {
  foreach sink [dict get $group sinks] {
    set pin [get_pins [$sink getName]/[[[clock_input $sink] getMTerm] getName]]
    puts [format "route_skew: after, %s clock %.1f ps" [$sink getName] [clock_arrival $pin lclk func_slow]]
  }
}
report_stage route_skew
write_stage route_skew

# Repeaters on the routed database of rob: an ECO for the far reads of the memory macros that still
# miss setup after the margin stage
#
# The buffer banks' read pins drive the output stage's merge gates beside the FIFO macros, up to
# 150 um away across the strip under the buffer row. In the routed database of Routing run 23 B
# such a net ran up to 295 um, with 348 ps of slew at its gate, and the routed repair changed only
# a few cells near by, since it found the wires crowded. Here each such net on a path that misses
# setup gets one repeater halfway between its macro pin and the load of
# that path, which then takes the load off the long wire. New cells alone move in legalization;
# only the touched nets are routed again. The ECO is kept only if setup gains and the route keeps
# its count of violations; else the database is the margin stage's.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# nets shorter than this, in um of routed wire, get no repeater, and at most so many nets get one,
# those of the worst paths first
set repeater_min_length 150
set repeater_max_nets 24
set repeater_cell BUFx6f_ASAP7_75t_L

read_stage route_margin
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
  write_spef $::layout_dir/$name.spef
  foreach scene [scene_names] {
    read_spef -corner $scene $::layout_dir/$name.spef
  }
  lassign [scene_slack func_slow max] worst total
  return [list $worst $total]
}

proc route_faults {report} {
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_check_options]
  set count 0
  if {[file exists $report]} {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*srcs:} $line]} {
        incr count
      }
    }
    close $in
  }
  return $count
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [extract_and_time route_repeaters_before] before_worst before_total
set before_faults [route_faults $report_dir/route_repeaters_drc_before.rpt]
puts [format "route_repeaters: before, setup at SS %.1f ps, total %.1f ps, %d route violations" \
  $before_worst $before_total $before_faults]

# long macro read nets on late paths, with the load pin of each path
set plans [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  if {[dict size $plans] >= $repeater_max_nets} {
    break
  }
  set points [get_property $path points]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $repeater_min_length * $dbu} {
      continue
    }
    set load [get_full_name [get_property [lindex $points [expr {$index + 1}]] pin]]
    dict lappend plans [$net getName] $load
  }
}
puts "route_repeaters: [dict size $plans] long macro nets on late paths"

# The ECO needs the tool layer's trials, which take it back whole; without them it is not tried.
set kept 0
set final_report $report_dir/route_repeaters_drc_before.rpt
if {[llength [info procs ::hook::trial_undo]] == 0} {
  puts "route_repeaters: no trials in the tool layer, so no repeaters are tried"
} elseif {[dict size $plans] > 0} {
  hook trial_begin
  set touched {}
  set new_insts {}
  set index 0
  dict for {name loads} $plans {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [lsort -unique $loads]
    lassign [pin_centre $driver] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [pin_centre [$block findITerm $load]] x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    # halfway in x, at the loads' height: the macro pins stand in the buffer row's channels, which
    # hold no cells, and the loads in the band below
    set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {$load_y / double($dbu)}]]
    # The new cell and net take a number after the names given.
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $loads] \
      -location $location -buffer_name repeater_$index -net_name repeater_net_$index]]]
    set new_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_net [[$iterm getNet] getName]
      }
    }
    lappend new_insts [$buffer getName]
    lappend touched $name $new_net
    puts [format "route_repeaters: %s on %s at %.1f %.1f um for %s" [$buffer getName] $name {*}$location [join $loads]]
    incr index
  }

  # only the repeaters move in legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  global_route -start_incremental
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_repeaters_drc_route.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1 {*}[hook route_repair_options]

  lassign [extract_and_time route_repeaters_after] after_worst after_total
  set after_faults [route_faults $report_dir/route_repeaters_drc_after.rpt]
  puts [format "route_repeaters: after, setup at SS %.1f ps, total %.1f ps, %d route violations" \
    $after_worst $after_total $after_faults]
  set kept [expr {$after_worst > $before_worst && $after_faults <= $before_faults}]
  if {$kept} {
    hook trial_keep
    set final_report $report_dir/route_repeaters_drc_after.rpt
  } else {
    hook trial_undo
  }
}
puts "route_repeaters: [expr {$kept ? {kept} : {taken back}}]"

# The count of routing violations comes from the check of the wires that stay.
set drc_report $report_dir/route_drc.rpt
file copy -force $final_report $drc_report
report_route_result $drc_report $report_dir/route_summary.txt
report_stage route_repeaters
write_stage route_repeaters

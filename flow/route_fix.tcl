# Closing ECO of rob on the routed database: the setup, hold and slew misses that sign-off finds
# on the route of the margin and repeater stages
#
# Sign-off run 14 judged Routing run 25, whose flow timing read setup at SS -109.7 ps and hold
# +8.8 ps at FF. Sign-off read setup -85.5 ps, on a bank's write data behind an RVT inverter of
# size 1 at 452 ps of slew and on the far reads of the buffer banks, and hold -6.1 ps at FF and
# -2.1 ps at TT, all on paths from input ports into registers in the shift mode, which the flow
# had not seen since it read the port budgets before the parasitics (flow/port_budgets.tcl). This
# stage reads them again on the route's own extraction, then repairs setup with the margin
# stage's margin and hold with the flow's. Each round of repair routes the cells that it changed
# and is taken back if it brings router violations; the nets of violations that remain are routed
# again as in the margin stage, and an attempt is kept only where it lowers the count.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/route_attempts.tcl
source [file dirname [info script]]/port_budgets.tcl
foreach hooks {ECO_HOOKS FIX_HOOKS} {
  if {[info exists ::env($hooks)] && $::env($hooks) ne ""} {
    source $::env($hooks)
  }
}

# in ps, as in the margin stage; hold keeps the flow's margin at every other end
set signoff_setup_margin 10

read_stage route_skew
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc time_route {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
  write_spef $::layout_dir/$name.spef
  foreach scene [scene_names] {
    read_spef -corner $scene $::layout_dir/$name.spef
  }
  read_port_budgets
  report_slack_table $::report_dir/${name}_slack.txt
}

set drc_report $report_dir/route_fix_drc_0.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
puts "route_fix: [violation_count $drc_report] router violations at the start"
time_route route_fix_before

# timing
set setup_margin $signoff_setup_margin
puts "route_fix: setup repair with a margin of $setup_margin ps, hold with $hold_margin ps"
hook closing_timing_repair

# violations left, as in the margin stage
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

set block [ord::get_db_block]
set drc_report $report_dir/route_fix_drc_1.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
set kept_count [violation_count $drc_report]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  attempt_begin
  puts "route_fix: attempt $attempt routes the [llength $names] nets of the violations again: [join $names]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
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
  set attempt_report $report_dir/route_fix_drc_attempt_$attempt.rpt
  detailed_route -output_drc $attempt_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_repair_options]
  if {![attempt_end route_fix $attempt $kept_count $attempt_report]} {
    break
  }
  set drc_report $attempt_report
  set kept_count [violation_count $drc_report]
}

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
time_route route_fix_after
report_stage route_fix
write_stage route_fix

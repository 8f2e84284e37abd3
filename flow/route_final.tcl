# Final route of rob: nets that the closing route moved onto late paths from the memory macros are
# routed again on M5 to M7, the nets of any new violation are routed again, and the final wires
# are checked

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage route_close
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# late reads of the memory macros, as in the repair stage
# The closing route of Routing run 20 moved a read net of bank 3 that had slack (rd_out[75], to
# the output stage) round its new wires, to 75 fF and -94.6 ps at SS.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
write_spef $layout_dir/route_final_close.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/route_final_close.spef
}
set block [ord::get_db_block]
set long_macro_nets {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {$name ni $long_macro_nets} {
      lappend long_macro_nets $name
    }
  }
}
set long_macro_net_layers M5-M7
puts "route_final: [llength $long_macro_nets] late macro nets are routed again on $long_macro_net_layers"
set out [open $report_dir/route_final_late_nets.txt w]
puts $out [join $long_macro_nets \n]
close $out
hook long_macro_net_layers
global_route -start_incremental
foreach name $long_macro_nets {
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
set drc_report $report_dir/route_final_drc_0.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_repair_options]

# violations left, as in the closing route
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

for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set names [violation_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  puts "route_final: attempt $attempt routes the [llength $names] nets of the violations again: [join $names]"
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
  set drc_report $report_dir/route_final_drc_$attempt.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_repair_options]
}

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
report_stage route_final
write_stage route_final

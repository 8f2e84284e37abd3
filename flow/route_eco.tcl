# Repair of the routed database: the last routing violations, then timing on extracted parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage route_detail
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# late reads of the memory macros
# The router may lay a memory macro's long read net low and round about in the crowded strip
# between the macro rows: in Routing run 18 the far buffer bank's reads to the output stage went
# to M2 and M3 (up to 500 pieces of wire, 327 ps for 153 um) and gave the whole setup miss of
# -94.5 ps at SS. Every net that a macro output drives on a path that misses setup at SS is routed
# again on M5 to M7, over the macros, whose obstructions end at M4; its loads are joined again
# inside the incremental session so that global routing takes the net up anew. Given to the
# 1,633 macro nets of 60 um or more before global routing, the same range left detailed routing
# with 13,456 violations over the bank macros (Routing run 19).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
write_spef $layout_dir/route_eco_detail.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/route_eco_detail.spef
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
puts "route_eco: [llength $long_macro_nets] late macro nets are routed again on $long_macro_net_layers"
set out [open $report_dir/route_eco_late_nets.txt w]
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

# routing violations
# The router goes on from its own wires, which it moves only round the violations.
detailed_route -output_drc $report_dir/route_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1 {*}[hook route_repair_options]

# timing
# Each round sizes and buffers on extracted parasitics, routes the changed nets and extracts
# again, and a round that adds violations or loses a met check is taken back.
hook routed_timing_repair

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
report_stage route_eco
write_stage route_eco

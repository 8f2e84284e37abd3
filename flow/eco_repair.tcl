# Repair of the ECO's routed database: the last routing violations, then timing on extracted parasitics

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_stage eco_route
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# routing violations
# The router goes on from its own wires, which it moves only round the violations.
detailed_route -output_drc $report_dir/route_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1 {*}[hook route_repair_options]

# timing
# Each round sizes and buffers on extracted parasitics, routes the changed nets and extracts
# again, and a round that adds violations or loses a met check is taken back. The released cells
# are locked meanwhile, so only the patch's cells and the repair's own buffers change or move.
source $::env(ECO_PATCH)
set patched [dict create]
foreach item [concat $eco_flops $eco_cells] {
  dict set patched [string map {[ \\[ ] \\]} [lindex $item 0]] 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patched [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco repair: [llength $locked] released cells locked, [dict size $patched] patch cells free"
hook routed_timing_repair
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
report_stage route_eco
write_stage route_eco

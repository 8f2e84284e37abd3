# laypnr's own options and steps, called by name from the layout scripts in flow/

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hook::clock_tree_options {} {
  return [list -max_skew $::clock_skew_aim]
}

# Extraction stops at the first short or open unless told to keep going.
proc hook::faulty_route_extraction_options {} {
  return [list -allow_connection_faults]
}

# The router stops a route that does not close once its count falls slowly. A time limit has it
# go on with new starts while they gain.
proc hook::route_repair_options {} {
  return [list -droute_time_limit 900]
}

# The layer range that the repair and final route stages give the late nets of the memory macros
# (long_macro_nets), kept by global and detailed routing and by the repairs; buffers that a repair
# puts on such a net pass it on.
proc hook::long_macro_net_layers {} {
  if {[llength $::long_macro_nets] > 0} {
    set_net_routing -layers $::long_macro_net_layers [get_nets $::long_macro_nets]
  }
}

# Timing repair on the routed database, with the flow's margins. The link memory's pins keep
# violations that no route mends, so extraction goes on past the faults they make.
proc hook::routed_timing_repair {} {
  repair_routed_timing -all_gains -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200]
}

# The last count checks the wires as they are and routes nothing.
proc hook::route_check_options {} {
  return [list -check_only]
}

# laypnr's own steps for the closing ECO (flow/route_fix.tcl), kept apart from the other hook files
# so that the stages before it do not depend on them

# Timing repair on the routed database as in the margin stage, with more time for the router: a
# -droute_time_limit holds for all of the repair's routes together, and in the margin stage of
# Routing run 25 its 1,200 s left each round's route with about 60 violations, for which the
# round was taken back.
proc hook::closing_timing_repair {} {
  repair_routed_timing -all_gains -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 2700]
}

# laypnr's own steps for the repeater ECO (flow/route_repeaters.tcl), kept apart from
# tools/layout_hooks.tcl so that the stages before it do not depend on them

# What follows trial_begin stays with trial_keep, or is taken back with its wiring and parasitics
# by trial_undo.
proc hook::trial_begin {} {
  begin_trial
}
proc hook::trial_keep {} {
  end_trial -keep
}
proc hook::trial_undo {} {
  end_trial -undo
}

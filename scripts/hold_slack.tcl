# Worst hold slack of rob at one corner (CHECK_CORNER: SS, TT or FF), in both modes

source [file dirname [info script]]/timing_setup.tcl

# Each corner is timed in a session of its own, as sign-off does. The port budgets count from a
# reference pin that is chosen over every corner loaded, and with three corners in one session
# the slack of port paths at TT moved by up to 9 ps.
set corner $::env(CHECK_CORNER)
set check [expr {[info exists ::env(CHECK_VERDICT)] ? $::env(CHECK_VERDICT) : "hold-[string tolower $corner]"}]

if {[catch {
  read_design $design_path
  read_scenes $corner
  read_parasitics $corner
  read_port_budgets $corner
} message]} {
  fail $check "could not run: $message"
}

set to_ps [expr {[sta::unit_scale time] * 1e12}]
set figures {}
set worst ""
foreach mode {func shift} {
  set paths [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail $check "could not run: no hold checks in mode $mode"
  }
  set slack [expr {[tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] * $to_ps}]
  puts [format "figure: worst hold slack %s %s %+.1f ps" $mode $corner $slack]
  lappend figures [format "%+.1f ps in %s" $slack $mode]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $::env(CHECK_OUT)/hold_${mode}_$corner.rpt
}

# Only the check named in CHECK_VERDICT judges the slack. The slow and fast corners are
# sign-off's, so elsewhere the figures are reported alone.
if {![info exists ::env(CHECK_VERDICT)]} {
  exit 0
}
set text "worst hold slack at $corner [join $figures {, }] (limit 0), [file tail $design_path], parasitics $parasitics"
if {$worst < 0} {
  fail $check $text
}
puts "PASS $check: $text"

# Placed timing of rob at the slow corner in one mode

source [file dirname [info script]]/settings.tcl

set mode $::env(MODE)
read_stage place
read_slow_libraries

# In shift mode scan_en stays free, as in the rest of the flow, so that the registers behind the
# clock gates are timed too.
set scan_en_free 1
read_sdc $::env(MODE_SDC)
set_wire_values
estimate_parasitics -placement

# worst setup slack per clock, in ns
set worst [dict create]
set to_ns [expr {[sta::unit_scale time] * 1e9}]
foreach end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $end endpoint_clock]
  set clock [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set slack [expr {[get_property $end slack] * $to_ns}]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
}
set summary [open $report_dir/placed_slack_$mode.txt w]
dict for {clock slack} $worst {
  puts $summary [format "setup/%s/SS/%s %.4f" $mode $clock $slack]
  puts [format "placed setup slack, mode %s, clock %s: %.1f ps" $mode $clock [expr {$slack * 1000}]]
}
close $summary

set report $report_dir/place_timing_$mode.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# release decision, whose registers sit in the release cluster
set region [[ord::get_db_block] findRegion release_cluster]
if {$mode eq "func" && $region ne "NULL"} {
  set pins {}
  foreach inst [$region getRegionInsts] {
    lappend pins {*}[get_pins -quiet "[$inst getName]/D"]
  }
  report_checks -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_timing_release.rpt
}

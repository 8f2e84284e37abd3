# Worst paths of the final layout in the flow's own timing, for Correlation run 1

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/reports.tcl

set out_dir $::env(CORRELATION_DIR)
file mkdir $out_dir

read_stage final
set ::clock_tree_built 1
read_scenes
set_wire_values

# Reference pins of the port budgets, as the constraints chose them before any parasitics were read
foreach clock {lclk nclk rclk} {
  set budget [at_mean_arrival $clock]
  puts "correlation: $clock budgets count from [get_full_name [lindex $budget end]]"
}

# CORRELATION_SPEF replaces the flow's own extraction, so that the parasitics can be judged apart
# from the rest of the setup.
set spef $layout_dir/final.spef
if {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""} {
  set spef $::env(CORRELATION_SPEF)
}
foreach scene [scene_names] {
  read_spef -corner $scene $spef
}
puts "correlation: parasitics from $spef"

set fields {slew cap input_pin fanout}

# worst endpoints
foreach {scene side name} {func_slow max setup func_fast min hold shift_fast min hold_shift} {
  report_checks -scenes $scene -path_delay $side -group_path_count 25 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3 > $out_dir/${name}_worst.rpt
}

# listed endpoints, one pin a line, such as sign-off's worst
foreach {scene side name} {func_slow max setup func_fast min hold shift_fast min hold_shift} {
  set list_file $out_dir/${name}_endpoints.txt
  if {![file exists $list_file]} {
    puts "correlation: no $list_file, so no listed $name paths"
    continue
  }
  set in [open $list_file]
  set names [split [string trim [read $in]] \n]
  close $in
  set report [open $out_dir/${name}_listed.rpt w]
  foreach pin_name $names {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -to [get_pins $pin_name] \
      -format full_clock_expanded -fields $fields -digits 3]
    puts $report $text
  }
  close $report
}

# every endpoint within 100 ps of failing, for the spread of the difference
foreach {scene side name} {func_slow max setup func_fast min hold shift_fast min hold_shift} {
  set out [open $out_dir/${name}_endpoints_all.txt w]
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 100] {
    puts $out [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

report_slack_table $out_dir/slack.txt

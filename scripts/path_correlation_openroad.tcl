# Worst paths of the final DEF in OpenROAD's timer, one corner a session, for Correlation run 1

set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(CORRELATION_DIR)
set corner $::env(CORRELATION_CORNER)
set spef $::env(CORRELATION_SPEF)
file mkdir $out_dir

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $kind $vt $corner]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_def $::env(CORRELATION_DEF)

# parasitics before the constraints, so that the port budgets' reference pins see them
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_cmd_units -time ps -capacitance fF
read_spef $spef

foreach clock {lclk nclk rclk} {
  set budget [at_mean_arrival $clock]
  puts "correlation: $clock budgets count from [get_full_name [lindex $budget end]]"
}

set fields {slew cap input_pin fanout}
set side [expr {$corner eq "FF" ? "min" : "max"}]
set name [expr {$corner eq "FF" ? "hold" : "setup"}]
report_checks -path_delay $side -group_path_count 25 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 3 > $out_dir/${name}_worst.rpt

set list_file $out_dir/${name}_endpoints.txt
if {[file exists $list_file]} {
  set in [open $list_file]
  set names [split [string trim [read $in]] \n]
  close $in
  set report [open $out_dir/${name}_listed.rpt w]
  foreach pin_name $names {
    sta::redirect_string_begin
    report_checks -path_delay $side -to [get_pins $pin_name] -format full_clock_expanded -fields $fields -digits 3
    puts $report [sta::redirect_string_end]
  }
  close $report
}
puts "correlation: worst $name slack [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"

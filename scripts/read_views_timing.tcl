# Netlist, SPEF and SDC of rob_top as an integrator reads them in the timer

source [file dirname [info script]]/timing_setup.tcl

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corner TT
set libs [corner_libraries $corner]
foreach lib $libs {
  read_liberty $lib
}

# One mode a session (VIEWS_MODE), since the timer's scenes of several modes are not reliable.
set mode $::env(VIEWS_MODE)

# netlist
read_verilog $views_dir/rob_top.v
link_design rob_top
if {$mode eq "func"} {
  set out [open $work_dir/netlist.txt w]
  foreach port [get_ports *] {
    puts $out [list port [get_full_name $port] [get_property $port direction]]
  }
  puts $out [list cells [llength [get_cells *]]]
  close $out
}

# parasitics
# The three corners' files hold one extraction, so the timer reads one of them.
read_spef $views_dir/rob_top_$corner.spef
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated} $text -> unannotated]} {
  set unannotated ""
}
set out [open $work_dir/timing_$mode.txt w]
puts $out [list spef rob_top_$corner.spef $unannotated [llength [get_nets *]]]

# constraints
set to_ps [expr {[sta::unit_scale time] * 1e12}]
if {[catch {read_sdc $views_dir/rob_top_$mode.sdc} message]} {
  puts $out [list sdc $mode error $message]
} else {
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [expr {[get_property $path slack] * $to_ps}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out [list sdc $mode $side [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength [all_clocks]]]
  }
}
close $out
puts "views readback: timer done"

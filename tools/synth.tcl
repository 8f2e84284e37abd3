# Synthesis of rob_top at the ASAP7 slow corner (SS, 0.63 V, 100 C)
#   gatesyn tools/synth.tcl OUT_DIR THREADS SDC FLAVOURS SOURCES..
# FLAVOURS is a comma list of threshold flavours (LVT, RVT, SLVT).

lassign $argv out_dir threads sdc flavours
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# libraries
# The standard cells come first because the first library sets the time unit (ps); the macros' views are in ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour [split $flavours ,] {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# cells
# Flops are limited to those with a scan twin, so that the swap after the floorplan finds one for each:
# DFFHQNx1-3 become SDFHx1-3, while DFFHQx4 and DFFLQx4 have none. Scan flops, latches and clock gates
# come only from the scan step and the RTL's own wrappers. The weak xp cells are barred as in the layout flow.
set_dont_use {
    *DFFHQx4* *DFFLQx4* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# Every register of the RTL keeps its own flop, even where it is constant or equal to another, so that the
# sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
read_rtl -top rob_top -ignore_assertions {*}$sources
set_keep_hierarchy -all -across
link_design

# The root clock muxes keep their own gates, so that case analysis on scan_mode selects one clock at
# each root and no other logic joins the clock path.
set_dont_touch [get_cells {u_lclk_mux u_nclk_mux u_rclk_mux}]

read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_results > $out_dir/results.rpt

# cells by unit and by threshold flavour
# A unit is an instance of the top, and its parts are the instances inside it. Parts whose hierarchy
# was flattened keep their registers' names but lend their logic to the unit itself.
set by_unit [dict create]
set by_part [dict create]
set by_flavour [dict create SLVT 0 LVT 0 RVT 0 macro 0]
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
    dict incr by_unit $unit
    if {[llength $path] > 2} {
        dict incr by_part [list $unit [lindex $path 1]]
    } elseif {[llength $path] == 2 && [regexp {^([^.$]+)\.} [lindex $path 1] -> part]} {
        dict incr by_part [list $unit $part]
    } elseif {[llength $path] == 2} {
        dict incr by_part [list $unit "(own)"]
    }
    switch -glob -- [get_property $cell ref_name] {
        *_ASAP7_75t_SL { dict incr by_flavour SLVT }
        *_ASAP7_75t_L { dict incr by_flavour LVT }
        *_ASAP7_75t_R { dict incr by_flavour RVT }
        default { dict incr by_flavour macro }
    }
}
set total [llength [get_cells *]]
set standard [expr {$total - [dict get $by_flavour macro]}]
set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-36s %8s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "%-36s %8d" $unit [dict get $by_unit $unit]]
    set parts {}
    foreach key [dict keys $by_part] {
        if {[lindex $key 0] eq $unit} {
            lappend parts [lindex $key 1]
        }
    }
    if {[llength $parts] > 1} {
        foreach part [lsort $parts] {
            puts $report [format "  %-34s %8d" $part [dict get $by_part [list $unit $part]]]
        }
    }
}
puts $report [format "%-36s %8d" total $total]
puts $report ""
puts $report [format "%-36s %8s %7s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
    set count [dict get $by_flavour $flavour]
    puts $report [format "%-36s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
puts $report [format "%-36s %8d" macro [dict get $by_flavour macro]]
close $report

# The specification caps SLVT at 32% of the cells. Repair after placement only adds to the share, so a
# netlist that starts above it is refused here.
set slvt_share [expr {100.0 * [dict get $by_flavour SLVT] / $standard}]
if {$slvt_share > 32.0} {
    error [format "SLVT share %.1f%% is over the specification's 32%%" $slvt_share]
}

# Hold-fixing cells and worst hold slack of rob on the routed database with its parasitics

source [file dirname [info script]]/timing_setup.tcl

set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set corners [expr {[info exists ::env(HOLD_CORNERS)] ? $::env(HOLD_CORNERS) : $corner_tags}]
set database [file tail $design_path]

# SPEF of one corner: one file for every corner, or TAG=FILE pairs
proc corner_spef {tag} {
  set file ""
  foreach item $::spef_files {
    if {[regexp {^(\w+)=(.+)$} $item -> item_tag path]} {
      if {$item_tag eq $tag} {
        set file $path
      }
    } elseif {[llength $::spef_files] == 1} {
      set file $item
    }
  }
  return $file
}

# One corner a session, in both modes. With three corners in one session the port budgets count
# from a reference pin that is chosen over all of them.
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
  if {$spef_files eq ""} {
    fail hold-report "no parasitics given for $database at $corner, and the report times only extracted ones"
  }
  set spef [corner_spef $corner]
  if {$spef eq ""} {
    fail hold-report "corner $corner missing: no SPEF for it in $spef_files"
  }
  if {![file exists $spef]} {
    fail hold-report "corner $corner missing: no SPEF at $spef"
  }
  if {[catch {
    read_design $design_path
    read_scenes $corner
    read_parasitics $corner
    read_port_budgets $corner
  } message]} {
    fail hold-report "could not run at $corner: $message"
  }

  # A SPEF of another design, or of an unrouted one, leaves most drivers without parasitics.
  # The few left are loadless macro outputs and tie cells.
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated} $text -> unannotated]} {
    fail hold-report "could not run at $corner: no count of unannotated drivers"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$unannotated > 0.01 * $nets} {
    fail hold-report "no parasitics for $database at $corner: $unannotated of $nets drivers are unannotated by [file tail $spef]"
  }

  set to_ps [expr {[sta::unit_scale time] * 1e12}]
  set out [open $out_dir/hold_$corner.txt w]
  foreach mode {func shift} {
    set worst ""
    foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      close $out
      fail hold-report "could not run at $corner: no hold checks in mode $mode"
    }
    set slack [expr {[get_property $worst slack] * $to_ps}]
    set clock [get_property $worst endpoint_clock]
    puts $out [list $mode $corner [format %.1f $slack] [get_name $clock] \
      [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
    puts [format "figure: worst hold slack %s %s %+.1f ps at %s" $mode $corner $slack \
      [get_full_name [get_property $worst endpoint]]]
    report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap} -digits 1 > $out_dir/hold_${mode}_$corner.rpt
  }
  close $out
  puts "PASS hold-report: $corner timed on [file tail $spef], $unannotated of $nets drivers unannotated"
  exit 0
}

# table
# Hold cells are told apart by name: the hold repair names every buffer that it inserts holdN, and
# no other step uses that name. Clock tree, port, slew and setup buffers are counted apart.
if {[catch {read_design $design_path} message]} {
  fail hold-report "could not run: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set hold_cells 0
set hold_area 0.0
set other_buffers 0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
    incr other_buffers
    set other_area [expr {$other_area + $cell_area}]
  }
}
if {$area == 0} {
  fail hold-report "could not run: no standard cells in $design_path"
}
set share [expr {100 * $hold_area / $area}]
set share_limit 7.0

set rows {}
set missing {}
foreach corner $corners {
  set file $out_dir/hold_$corner.txt
  set found {}
  if {[file exists $file]} {
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
      lappend rows $line
      lappend found [lindex $line 0]
    }
    close $in
  }
  foreach mode {func shift} {
    if {$mode ni $found} {
      lappend missing "$mode at $corner"
    }
  }
}

set area_line [format "hold-fixing cells: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.0f%%)" \
  $hold_cells $hold_area $share $area $share_limit]
set buffer_line [format "other buffers (clock tree, ports, slew and setup repair): %d, %.1f um2" \
  $other_buffers $other_area]

set out [open $out_dir/hold_report.txt w]
puts $out "Hold report of rob_top on $database, parasitics from $spef_files"
puts $out ""
puts $out $area_line
puts $out $buffer_line
puts $out "Hold cells are the buffers named holdN, the name that the hold repair gives every buffer it inserts."
puts $out ""
puts $out [format "%-6s %-6s %10s %-6s %-50s %s" mode corner "slack ps" clock endpoint startpoint]
foreach row $rows {
  lassign $row mode corner slack clock endpoint startpoint
  puts $out [format "%-6s %-6s %+10.1f %-6s %-50s %s" $mode $corner $slack $clock $endpoint $startpoint]
}
foreach item $missing {
  puts $out "no figure for $item"
}
close $out

# reStructuredText fragment
proc rst_table {widths rows} {
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row $rows {
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}
set table [list [list Mode Corner "Worst hold slack" Endpoint]]
foreach row $rows {
  lassign $row mode corner slack clock endpoint
  lappend table [list $mode $corner [format "%+.1f ps" $slack] "``$endpoint`` ($clock)"]
}
set widths {}
for {set column 0} {$column < 4} {incr column} {
  lappend widths [tcl::mathfunc::max {*}[lmap row $table {string length [lindex $row $column]}]]
}
set out [open $out_dir/hold_report.rst w]
puts $out [rst_table {32 18 12} [list \
  [list Item Figure Limit] \
  [list "Hold-fixing cells" [format "%d, %.1f um2" $hold_cells $hold_area] ""] \
  [list "Share of standard-cell area" [format "%.2f%%" $share] [format "under %.0f%%" $share_limit]]]]
puts $out ""
puts $out [rst_table $widths $table]
close $out

puts "figure: $area_line"
if {[llength $missing] > 0} {
  fail hold-report "no figure for [join $missing {, }]"
}
set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
if {$worst < 0} {
  puts "note: hold is missed, worst $worst ps"
}
if {$share >= $share_limit} {
  puts "note: the hold-fixing cells are over the limit"
}
puts "PASS hold-report: [llength $rows] rows in [file normalize $out_dir/hold_report.txt], worst hold slack [format %+.1f $worst] ps"

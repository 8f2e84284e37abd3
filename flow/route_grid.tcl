# Supply straps added on the routed database of rob beside the west end of the FIFO row
#
# Sign-off run 14 read the largest static drop on VDD of Routing run 25, 21.4 mV (3.056%), at
# (87.0, 19.2) um, where the rows of the south band end at the westernmost FIFO macro. The core
# grid's M6 stripes there stop at x 83.7 um, short of the macro's own grid, and its nearest M7
# straps stand at x 67.7 and 68.4 um, the next ones 21.6 um east over the macro. The cells
# between those straps and the macro draw their current westwards along M6 to them: on the row at
# y 19.2 um the drop rose from 11.0 mV at x 67 um to 21.4 mV at x 87 um. A pair of M7 straps half
# a pitch east of them, over the south band only, joins the M6 stripes to the M8 mesh in that
# corner. Each strap is a copy of its net's strap 10.8 um to the west, with the same vias to M6
# and M8 where it crosses them. Signal wires in the way are routed again, as the closing stages do
# with the nets of router violations, and an attempt is kept only where it lowers the count.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/route_attempts.tcl
source [file dirname [info script]]/port_budgets.tcl
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# in um: the straps that are copied, by the west edge of the VDD one, the shift, and the top of
# the copies. They end on the third M8 stripe of VDD, which tops out at 29.16 um, and so join the
# M6 stripes at 2.9, 13.7 and 24.5 um round the drop; above that the late reads of the buffer
# banks cross on M5 to M7 towards the output stage, and copies up to the buffer row at 50.3 um
# met 60 of those wires (70 router violations, 49 of them above 30 um).
set strap_source_x 68.36
set strap_shift 10.8
set strap_top 29.2

read_stage route_repeaters
set ::clock_tree_built 1
read_scenes
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} {
  return [expr {round($um * $::dbu)}]
}

# The VDD strap starts at strap_source_x, and the VSS strap is the M7 stripe of VSS that ends
# within one strap pitch west of it.
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set source ""
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    set x0 [$box xMin]
    if {($net_name eq "VDD" && $x0 == [dbu $strap_source_x])
        || ($net_name eq "VSS" && [$box xMax] <= [dbu $strap_source_x] && [$box xMax] > [dbu [expr {$strap_source_x - 1.0}]])} {
      set source $box
    }
  }
  if {$source eq ""} {
    error "route_grid: no M7 strap of $net_name at $strap_source_x um"
  }
  set shift [dbu $strap_shift]
  set y_low [$source yMin]
  set y_high [dbu $strap_top]
  set vias 0
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set name [[$box getBlockVia] getName]
    if {![string match via6_7_* $name] && ![string match via7_8_* $name]} {
      continue
    }
    if {[$box xMin] < [$source xMin] || [$box xMax] > [$source xMax] || [$box yMax] > $y_high} {
      continue
    }
    lassign [$box getViaXY] x y
    odb::dbSBox_create $swire [$box getBlockVia] [expr {$x + $shift}] $y STRIPE
    incr vias
  }
  odb::dbSBox_create $swire [$source getTechLayer] [expr {[$source xMin] + $shift}] $y_low \
    [expr {[$source xMax] + $shift}] $y_high STRIPE
  puts [format "route_grid: %s strap on M7 at x %.3f to %.3f um, y %.3f to %.3f um, with %d vias" $net_name \
    [expr {([$source xMin] + $shift) / double($dbu)}] [expr {([$source xMax] + $shift) / double($dbu)}] \
    [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}] $vias]
  incr added
}
check_power_grid -net VDD
check_power_grid -net VSS

# signal wires in the straps' way
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $in
  return $names
}

set drc_report $report_dir/route_grid_drc_0.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
set kept_count [violation_count $drc_report]
puts "route_grid: $kept_count router violations once the straps are in"
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set names [lsearch -all -inline -not -regexp [violation_nets $drc_report] {^(VDD|VSS)$}]
  if {[llength $names] == 0} {
    break
  }
  attempt_begin
  puts "route_grid: attempt $attempt routes the [llength $names] nets of the violations again: [join $names]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  global_route -end_incremental
  set attempt_report $report_dir/route_grid_drc_$attempt.rpt
  detailed_route -output_drc $attempt_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    {*}[hook route_repair_options]
  if {![attempt_end route_grid $attempt $kept_count $attempt_report]} {
    break
  }
  set drc_report $attempt_report
  set kept_count [violation_count $drc_report]
}

# The last count of routing violations comes from a check of the final wires.
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  {*}[hook route_check_options]
report_route_result $drc_report $report_dir/route_summary.txt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[hook faulty_route_extraction_options]
write_spef $layout_dir/route_grid.spef
foreach scene [scene_names] {
  read_spef -corner $scene $layout_dir/route_grid.spef
}
read_port_budgets
report_stage route_grid
write_stage route_grid

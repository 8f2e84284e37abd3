# Functional ECO of release 1.1 on the routed layout of release 1.0: SLOTS_PEAK and its read

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl

read_db $::env(BASE_LAYOUT)/final.odb
set ::clock_tree_built 1
read_scenes
set_wire_values
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The database names escape the brackets of flattened instance names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released layout"
  }
  return $inst
}

remove_fillers
set released [$block getInsts]
global_route -start_incremental -allow_congestion

# patch netlist
# A reference names a new net, the net on a pin of a released instance, or the net behind an
# input port's buffer.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getId] $net
}

proc reference_net {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set net [[[find_instance $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      touch $net
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set loads [[$bterm getNet] getITerms]
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: port $name does not end on one buffer"
      }
      set net [[$buffer findITerm Y] getNet]
      touch $net
      return $net
    }
  }
  error "eco: reference $ref not understood"
}

proc connect_pin {inst pin ref} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect [reference_net $ref]
}

proc new_instance {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  return [odb::dbInst_create $::block $master [db_name $name]]
}

set added {}
foreach flop $eco_flops {
  lassign $flop name master data output
  set inst [new_instance $master $name]
  connect_pin $inst D $data
  connect_pin $inst QN $output
  lappend added $inst
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [new_instance $master $name]
  foreach connection $pins {
    connect_pin $inst {*}$connection
  }
  lappend added $inst
}
foreach item $eco_reconnect {
  lassign $item name pin ref
  set iterm [[find_instance $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $ref]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# placement
# Each new cell starts at the mean of the centres of its nets' other pins, repeated so that the
# new cells between them settle, and is then legalized with every released cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set position [dict create]
foreach inst $added {
  dict set position $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          set point [dict get $position $other_inst]
        } else {
          set point [centre $other_inst]
        }
        if {$point ne {}} {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count > 0} {
        lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {[llength $points] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set position $inst [list $x $y]
    }
  }
}
foreach inst $added {
  set point [dict get $position $inst]
  if {$point eq {}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

set status [dict create]
foreach inst $released {
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus [dict get $status $inst]
}
check_placement

# clocks and scan
# Each new register takes the clock leaf and the scan enable of the nearest released scan flop on
# its clock net, and goes into that flop's chain just ahead of it, so that a flop of its own tree
# always follows it and a chain never ends on it.
set chain_of [dict create]
set chain_report [open $::env(BASE_LAYOUT)/reports/scan_chains.rpt]
set chain_lines [split [string trimright [read $chain_report] \n] \n]
close $chain_report

set report [open $report_dir/eco_patch.rpt w]
foreach flop $eco_flops {
  lassign $flop name master data output clock
  set inst [find_instance $name]
  lassign [centre $inst] x y
  set nearest NULL
  set best {}
  foreach sibling [dict get $eco_clock_groups $clock] {
    set other [$block findInst [db_name $sibling]]
    if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no released scan flop shares the clock of $name"
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    touch $net
    [$inst findITerm $pin] connect $net
  }
  set scan_in [$nearest findITerm SI]
  set scan_net [$scan_in getNet]
  touch $scan_net
  [$inst findITerm SI] connect $scan_net
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]

  set next_name [$nearest getName]
  set at -1
  set index 0
  foreach line $chain_lines {
    set words [split $line " "]
    if {[lindex $words 2] eq "flop" && [lindex $words 3] eq $next_name} {
      set at $index
      break
    }
    incr index
  }
  if {$at < 0} {
    error "eco: $next_name is in no chain of the released chain report"
  }
  set words [split [lindex $chain_lines $at] " "]
  set chain [lindex $words 1]
  set chain_lines [linsert $chain_lines $at "chain $chain flop [$inst getName] [lindex $words 4]"]
  dict incr chain_of $chain
  puts $report [format "added %-48s %-22s at %8.3f %8.3f, clock and chain %d ahead of %s, %.1f um away" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $chain $next_name \
    [expr {$best / $dbu}]]
}
foreach cell $eco_cells {
  lassign $cell name master pins origin
  set inst [find_instance $name]
  lassign [centre $inst] x y
  puts $report [format "added %-48s %-22s at %8.3f %8.3f%s" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {$origin eq {} ? ", read of 0x19" : ", from $origin of the new netlist"}]]
}
close $report

# The chain report gets the new lengths and first flops, for the scan shift check.
set lengths [dict create]
set firsts [dict create]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) flop (\S+) } $line -> chain name]} {
    dict incr lengths $chain
    if {![dict exists $firsts $chain]} {
      dict set firsts $chain $name
    }
  }
}
set out [open $report_dir/scan_chains.rpt w]
foreach line $chain_lines {
  if {[regexp {^chain (\d+) length \d+ lockups (\d+) first \S+ last (\S+)$} $line -> chain lockups last]} {
    set line "chain $chain length [dict get $lengths $chain] lockups $lockups first [dict get $firsts $chain] last $last"
  }
  puts $out $line
}
close $out
dict for {chain count} $chain_of {
  puts "eco: chain $chain takes $count new flops"
}

# routes
# Every net that gained or lost a pin loses its wires and is routed again; the other nets keep
# theirs, which the detailed router goes on from.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}
set out [open $report_dir/eco_nets.txt w]
foreach net [dict values $touched] {
  puts $out [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $out
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: [llength $added] cells added, [dict size $touched] nets to route"
estimate_parasitics -global_routing
report_stage eco_patch
write_stage eco_patch

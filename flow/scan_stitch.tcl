# Scan chains of rob, stitched by location after the first global placement

source [file dirname [info script]]/settings.tcl

read_stage global_place
read_slow_libraries
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock tree of every register, from the functional constraints
set tree [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![dict exists $tree $inst]} {
      dict set tree $inst $clock
    }
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  if {![dict exists $tree $inst]} {
    error "scan flop [$inst getName] has no functional clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [dict get $tree $inst] [expr {$edge eq "L" ? 0 : 1}] $x $y]
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A first synchronizer stage samples a register of another clock tree, straight or through a few
# gates (a synchronous reset adds one), or is the first register of a synchronizer wrapper. Its
# output must never reach a scan output. Buffers and inverters from repair do not count as gates.
proc is_first_stage {inst clock} {
  foreach pattern $::synchronizer_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $::tree $source]} {
      if {[dict get $::tree $source] ne $clock} {
        return 1
      }
      continue
    }
    set master [$source getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr depth
    }
    if {$depth > 3} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [list [$iterm getNet] $depth]
      }
    }
  }
  return 0
}

# Chains take equal shares of the flops, in strips from west to east. In each strip the flops
# of one clock tree follow each other, falling edges first, down the west half and up the east half.
set flops [lsort -integer -index 3 [lsort -integer -index 4 $flops]]
set total [llength $flops]
set first_stages 0
foreach flop $flops {
  incr first_stages [is_first_stage [lindex $flop 0] [lindex $flop 1]]
}
puts "scan chains: $first_stages first synchronizer stages, kept off the ends of the clock blocks"
set chain_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend chain_flops [lrange $flops $first $last]
}

# A chain may hold its only flop of one clock tree and edge, which then is a block of its own. If
# that flop is a first synchronizer stage, a lockup latch or the scan output would follow it, so it
# trades places with the nearest flop of the same tree and edge from a chain that keeps another.
proc safe_members {members key} {
  set safe {}
  foreach member $members {
    if {[list [lindex $member 1] [lindex $member 2]] eq $key && ![is_first_stage [lindex $member 0] [lindex $member 1]]} {
      lappend safe $member
    }
  }
  return $safe
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set keys [lsort -unique [lmap member $members {list [lindex $member 1] [lindex $member 2]}]]
  foreach key $keys {
    if {[llength [safe_members $members $key]] > 0} {
      continue
    }
    foreach lone $members {
      if {[list [lindex $lone 1] [lindex $lone 2]] ne $key} {
        continue
      }
      set partner {}
      for {set step 1} {$step < $scan_chains && $partner eq {}} {incr step} {
        foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
          if {$other < 0 || $other >= $scan_chains} {
            continue
          }
          set candidates [safe_members [lindex $chain_flops $other] $key]
          if {[llength $candidates] < 2} {
            continue
          }
          set best {}
          foreach candidate $candidates {
            set distance [expr {abs([lindex $candidate 3] - [lindex $lone 3]) + abs([lindex $candidate 4] - [lindex $lone 4])}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $candidate]
            }
          }
          set partner [list $other [lindex $best 1]]
          break
        }
      }
      if {$partner eq {}} {
        error "no chain can take [[lindex $lone 0] getName], a first synchronizer stage alone on its tree in chain $chain"
      }
      lassign $partner other candidate
      set here [lindex $chain_flops $chain]
      set there [lindex $chain_flops $other]
      lset here [lsearch -exact $here $lone] $candidate
      lset there [lsearch -exact $there $candidate] $lone
      lset chain_flops $chain $here
      lset chain_flops $other $there
      puts "scan chains: [[lindex $lone 0] getName] moves from chain $chain to chain $other"
      set members $here
      break
    }
  }
}

set band_height [expr {round(2.0 * $dbu)}]

proc serpentine {members x_middle} {
  set west {}
  set east {}
  foreach member $members {
    lassign $member inst clock edge x y
    set band [expr {$y / $::band_height}]
    if {$x < $x_middle} {
      lappend west [list $band [expr {$band % 2 ? $x : -$x}] $member]
    } else {
      lappend east [list $band [expr {$band % 2 ? -$x : $x}] $member]
    }
  }
  set west [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $west]]
  set east [lsort -integer -index 0 [lsort -integer -index 1 $east]]
  return [lmap item [concat $west $east] {lindex $item 2}]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the tie cell or buffers that drove it.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set vt_suffix _ASAP7_75t_R
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
  error "scan_mode has no net to gate the scan outputs with"
}
set report [open $report_dir/scan_chains.rpt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_flops $chain]
  set x_low [lindex $members 0 3]
  set x_high [lindex $members end 3]
  set x_middle [expr {($x_low + $x_high) / 2}]

  # blocks of one clock tree and edge
  set blocks [dict create]
  foreach member $members {
    lassign $member inst clock edge
    dict lappend blocks [list $clock $edge] $member
  }
  set order {}
  foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $blocks]]] {
    lappend order [serpentine [dict get $blocks $key] $x_middle]
  }

  # A block ends where a lockup latch or the scan output follows, and a first synchronizer stage
  # there would feed more than its second stage. So each block's last flop that is not a first
  # stage goes to the end of its block.
  set order [lmap block_members $order {
    set safe -1
    for {set position [expr {[llength $block_members] - 1}]} {$position >= 0} {incr position -1} {
      lassign [lindex $block_members $position] inst clock
      if {![is_first_stage $inst $clock]} {
        set safe $position
        break
      }
    }
    if {$safe < 0} {
      error "chain $chain has a block of [llength $block_members] first synchronizer stages alone"
    }
    concat [lreplace $block_members $safe $safe] [list [lindex $block_members $safe]]
  }]
  set ordered [concat {*}$order]

  # stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $scan_in_net
  }
  set previous_net $scan_in_net
  set previous_inst NULL
  set previous_clock ""
  set lockups 0
  foreach member $ordered {
    lassign $member inst clock edge
    if {$previous_inst ne "NULL" && $clock ne $previous_clock} {
      # Lockup latch, open while the clock of the tree being left is low, so that the next
      # tree's flop takes the bit half a cycle later whatever the skew between the trees.
      set latch_master [expr {[lindex $previous_member 2] ? "DLLx1" : "DHLx1"}]
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block [$db findMaster $latch_master$vt_suffix] $latch_name]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      place_beside $latch $previous_inst
      puts $report "chain $chain lockup [$latch getName] $previous_clock -> $clock"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "[$inst getName]_qn"]
    set previous_inst $inst
    set previous_clock $clock
    set previous_member $member
  }

  # The scan output gets an AND gate of its own with scan_mode, so that it stays low outside test
  # (the chains end on registers without reset), and its constant driver goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old_net
  }
  set scan_out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $scan_out_net
  set buffer [odb::dbInst_create $block [$db findMaster AND2x2$vt_suffix] "scan_out_gate_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm B] connect $scan_mode_net
  [$buffer findITerm Y] connect $scan_out_net
  place_beside $buffer $previous_inst

  set length [llength $ordered]
  lappend lengths $length
  set trees [lsort -unique [lmap member $ordered {lindex $member 1}]]
  puts [format "scan chain %2d: %5d flops, %d lockup latches, trees %s" $chain $length $lockups [join $trees ,]]
  puts $report [format "chain %d length %d lockups %d first %s last %s" $chain $length $lockups \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
  foreach member $ordered {
    puts $report "chain $chain flop [[lindex $member 0] getName] [lindex $member 1]"
  }
}
close $report
puts [format "scan chains: %d flops in %d chains, %d to %d long" $total $scan_chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

write_stage scan_stitch

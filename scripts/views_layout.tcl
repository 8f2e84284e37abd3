# Netlists, abstract and port table of the final database of rob

source [file dirname [info script]]/timing_setup.tcl

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)

read_design $design_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlists
# Taps, fillers and decaps have no Liberty, so the netlist for timing and simulation leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/rob_top.v
write_verilog $views_dir/rob_top_physical.v

# abstract
# Every layer that the block uses is blocked over the whole die, so the top routes nothing across
# it and reaches the signal pins from the die edge and the supplies on M9.
write_abstract_lef -bloat_occupied_layers $views_dir/rob_top.lef

# die, ports and cells, for the readback
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]
set out [open $work_dir/database.txt w]
puts $out [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
set cells 0
set physical 0
foreach inst [$block getInsts] {
  incr cells
  if {[[$inst getMaster] getName] in $physical_only} {
    incr physical
  }
}
puts $out [list cells $cells $physical]
close $out
puts "views: [llength [$block getBTerms]] ports, $cells cells of which $physical are physical only"

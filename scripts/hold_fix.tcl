# Hold-fixing cells of rob as a share of the standard-cell area

source [file dirname [info script]]/timing_setup.tcl

set share_limit 7.0
# The hold repair names every buffer that it inserts holdN.
set hold_name {^hold[0-9]+$}

if {[catch {read_design $design_path} message]} {
  fail hold-fix "could not run: $message"
}

# standard-cell area, with macros, taps, fillers and decaps left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp $hold_name [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$area == 0} {
  fail hold-fix "could not run: no standard cells in $design_path"
}

set share [expr {100 * $hold_area / $area}]
set text [format "%d hold cells of %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.0f%%), %s" \
  $hold_cells $hold_area $share $area $share_limit [file tail $design_path]]
if {$share >= $share_limit} {
  fail hold-fix $text
}
puts "PASS hold-fix: $text"

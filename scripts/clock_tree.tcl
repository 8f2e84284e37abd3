# Skew and insertion delay of rob's functional clock trees at the slow corner (SS)

source [file dirname [info script]]/timing_setup.tcl

set skew_limit 60.0
set insertion_limit [dict create lclk 380.0 nclk 380.0]
set macro_pins [dict create]

if {[catch {
  read_design $design_path
  read_scenes SS
} message]} {
  fail clock-tree "could not run: $message"
}
if {!$::clock_tree_built} {
  fail clock-tree "no clock tree in [file tail $design_path]"
}
if {[catch {read_parasitics SS} message]} {
  fail clock-tree "could not run: $message"
}

# Arrivals of the rising edge of every functional clock at one pin, midway between early and
# late, so without the derates, in ps
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene func_SS -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2 * [sta::unit_scale time] * 1e12}]
  }
  return $found
}

# every register and macro clock pin, clock gates left out. Macros whose views hold registers
# are among the registers too.
set pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    dict set pins $pin 1
  }
}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        dict set pins $pin 1
        dict set macro_pins $pin 1
      }
    }
  }
}
set times [dict create]
set macros [dict create]
set unclocked 0
foreach pin [dict keys $pins] {
  set found [arrivals $pin]
  if {[dict size $found] == 0} {
    incr unclocked
  }
  dict for {clock time} $found {
    dict lappend times $clock $time
    dict incr macros $clock [dict exists $macro_pins $pin]
  }
}
if {$unclocked} {
  puts "note: $unclocked clock pins have no functional clock"
}

set failed 0
foreach clock {lclk nclk rclk} {
  if {![dict exists $times $clock]} {
    fail clock-tree "could not run: no clock pins on $clock"
  }
  set low [tcl::mathfunc::min {*}[dict get $times $clock]]
  set high [tcl::mathfunc::max {*}[dict get $times $clock]]
  set skew [expr {$high - $low}]
  set ok [expr {$skew <= $skew_limit}]
  set text [format "%d pins (%d macro), skew %.1f ps (limit %.0f), insertion %.1f to %.1f ps" \
    [llength [dict get $times $clock]] [dict get $macros $clock] $skew $skew_limit $low $high]
  if {[dict exists $insertion_limit $clock]} {
    set ok [expr {$ok && $high <= [dict get $insertion_limit $clock]}]
    append text [format " (limit %.0f)" [dict get $insertion_limit $clock]]
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock-tree $clock: $text, [file tail $design_path], parasitics $parasitics"
  incr failed [expr {!$ok}]
}
if {$failed} {
  exit 1
}

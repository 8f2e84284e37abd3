# Standalone SDC of one mode of rob, as the project's constraints resolve on the final database

source [file dirname [info script]]/timing_setup.tcl

set mode $::env(VIEWS_MODE)
set source_sdc [file normalize $::env(VIEWS_SOURCE_SDC)]
set constraints_dir [file dirname $source_sdc]
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set sdc_file $views_dir/rob_top_$mode.sdc

# design, three corners and the extracted wires
# The reference pins of the port budgets are chosen here once, as the register nearest the mean
# arrival of its tree at SS, TT and FF together.
read_design $design_path
set read {}
foreach tag $corner_tags {
  foreach lib [corner_libraries $tag] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
set_mode $mode
foreach tag $corner_tags {
  define_scene ${mode}_$tag -mode $mode -liberty [corner_libraries $tag]
  read_spef -corner ${mode}_$tag $spef_files
}
set ::clock_tree_built 1

# recorder
# Each constraint command that a line of the project's SDC files runs is written out with its
# arguments as they were evaluated, with the comments above that line.
set recorded_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_groups set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_load
  set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout}
set lines {}
set blocks_written {}

set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc source_lines {file} {
  if {![info exists ::file_lines($file)]} {
    set in [open $file]
    set ::file_lines($file) [split [read $in] \n]
    close $in
  }
  return $::file_lines($file)
}

# The comments that explain a command stand above it, with at most some plain Tcl (a variable,
# an if) between. A blank line or another constraint ends the search.
proc comment_block {file line} {
  set text [source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0} {
    regexp {^\s*(\S*)} [lindex $text $index] -> word
    if {$word eq "" || $word in $::recorded_commands} {
      return {}
    }
    if {[string index $word 0] eq "#"} {
      break
    }
    incr index -1
  }
  set end $index
  while {$index >= 0 && [string index [string trim [lindex $text $index]] 0] eq "#"} {
    incr index -1
  }
  return [list $file:$index [lmap comment [lrange $text [expr {$index + 1}] $end] {string trim $comment}]]
}

# Whole buses are written as NAME[*].
proc port_patterns {ports} {
  set names [lmap port $ports {get_full_name $port}]
  set listed [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict incr listed $base
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $listed $base] == [dict get $::bus_width $base]} {
      set name "$base\[*\]"
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  return $patterns
}

proc sdc_word {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
    return [list $word]
  }
  switch $type {
    Port {
      set query get_ports
      set names [port_patterns $word]
    }
    Pin {
      set query get_pins
      set names [lmap object $word {get_full_name $object}]
    }
    Clock {
      set query get_clocks
      set names [lmap object $word {get_name $object}]
    }
    LibertyCell {
      set query get_lib_cells
      set names [lmap object $word {string cat */ [get_name $object]}]
    }
    Instance {
      set query get_cells
      set names [lmap object $word {get_full_name $object}]
    }
    Net {
      set query get_nets
      set names [lmap object $word {get_full_name $object}]
    }
    default {
      error "no SDC form for objects of type $type"
    }
  }
  return "\[$query [list [join $names]]\]"
}

proc record {command words frame} {
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return
  }
  set file [file normalize [dict get $frame file]]
  if {[file dirname $file] ne $::constraints_dir} {
    return
  }
  lassign [comment_block $file [dict get $frame line]] key block
  if {[llength $block] > 0 && $key ni $::blocks_written} {
    lappend ::blocks_written $key
    lappend ::lines "" {*}$block
  }
  lappend ::lines [join [concat $command [lmap word $words {sdc_word $word}]]]
}

namespace eval recorded {}
set wrapped {}
foreach command $recorded_commands {
  if {[llength [info commands ::$command]] == 0} {
    continue
  }
  rename ::$command ::recorded::$command
  proc ::$command {args} [format {
    record %1$s $args [info frame -1]
    uplevel 1 [list ::recorded::%1$s {*}$args]
  } $command]
  lappend wrapped $command
}

# The SDC is sourced rather than read, so that each command knows its file and line.
if {[catch {source $source_sdc} message]} {
  fail views "could not run: $source_sdc stops with: $message"
}

foreach command $wrapped {
  rename ::$command {}
  rename ::recorded::$command ::$command
}

# Signoff's helper propagates the clocks as a side effect when the tree stands, so that is
# written out once, after the clocks.
set propagated {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}
if {[llength $propagated] > 0} {
  set index [lsearch -all $lines {create_clock *}]
  set index [lindex $index end]
  while {$index < [llength $lines] && [lindex $lines $index] ne ""} {
    incr index
  }
  set lines [linsert $lines $index "set_propagated_clock \[get_clocks [list $propagated]\]"]
}

# standalone file, and the timing model's copy without the drivers
set in [open $source_sdc]
gets $in title
close $in
set header [list "$title, standalone" \
  "# Written by scripts/views_sdc.tcl from [file tail $source_sdc] on [file tail $design_path]. Port budgets" \
  "# count from the clock's arrival at the register named by -reference_pin, the one nearest the" \
  "# mean arrival of its tree at SS, TT and FF. The conditions in the project's files are resolved as" \
  "# for sign-off, with the chains stitched and scan_en left to the constraints." \
  "set_units -time ps -capacitance fF"]
set out [open $sdc_file w]
puts $out [join [concat $header $lines] \n]
close $out

# write_timing_model counts an input's driving cell into every arc from it, the clocks' too.
set out [open $work_dir/rob_top_${mode}_model.sdc w]
puts $out [join [concat $header [lsearch -all -inline -not $lines {set_driving_cell *}]] \n]
close $out

# The standalone file must give the tool exactly the constraints that the project's files gave.
write_sdc -mode $mode $work_dir/${mode}_project.sdc
set_mode ${mode}_standalone
define_scene ${mode}_standalone -mode ${mode}_standalone -liberty [corner_libraries SS]
read_sdc -mode ${mode}_standalone $sdc_file
write_sdc -mode ${mode}_standalone $work_dir/${mode}_standalone.sdc

proc constraint_lines {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]
}
set project [constraint_lines $work_dir/${mode}_project.sdc]
set standalone [constraint_lines $work_dir/${mode}_standalone.sdc]
set differ 0
foreach one $project other $standalone {
  if {$one ne $other} {
    incr differ
  }
}
set out [open $work_dir/sdc_$mode.txt w]
puts $out [list sdc $mode [llength $project] $differ [llength [lsearch -all -regexp $lines {^\s*source\M}]]]
close $out
if {$differ > 0} {
  fail views "[file tail $sdc_file] differs from the project's constraints in $differ of [llength $project] lines\
    (compare $work_dir/${mode}_project.sdc with ${mode}_standalone.sdc)"
}
puts "PASS views: [file tail $sdc_file] gives the tool the same [llength $project] constraint lines as $source_sdc"

# Design, corners and parasitics for the timing checks of rob

set platform_dir $::env(PLATFORM_DIR)
set design_path $::env(CHECK_DB)
set spef_files [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner_tags {SS TT FF}

proc fail {name text} {
  puts "FAIL $name: $text"
  exit 1
}

# design, from a database or a DEF
proc read_design {path} {
  if {![file exists $path]} {
    error "no design at $path"
  }
  if {[file extension $path] ne ".def"} {
    read_db $path
    return
  }
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $path
}

# Cell libraries of one corner. The macros have a typical view only, which every corner shares
# under the constraints' derate.
proc corner_libraries {tag} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_[format $kind $vt $tag]
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libs $::platform_dir/lib/NLDM/$macro.lib
  }
  return $libs
}

# A clock tree stands when some register clock pin hangs behind a buffer or an inverter.
proc has_clock_tree {} {
  set nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set nets [$pin net] 1
  }
  foreach net [dict keys $nets] {
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property [$driver instance] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

# Scenes MODE_TAG for the given corners in both modes. The shift constraints hold scan_en at 1,
# as sign-off does, and once a tree stands the constraints take propagated clocks.
proc read_scenes {tags} {
  set read {}
  foreach tag $tags {
    foreach lib [corner_libraries $tag] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  set ::clock_tree_built [has_clock_tree]
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    foreach tag $tags {
      define_scene ${mode}_$tag -mode $mode -liberty [corner_libraries $tag]
    }
  }
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_[lindex $tags 0]
}

# Parasitics from SPEF, one file for every corner or TAG=FILE pairs. Without a SPEF, the routes
# are extracted, or the wires are estimated from the global routes or else from the placement.
proc read_parasitics {tags} {
  if {$::spef_files eq ""} {
    source $::platform_dir/setRC.tcl
    if {[has_wires]} {
      # The timer takes extracted parasitics only through a SPEF file.
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
      set file $::env(CHECK_OUT)/[file rootname [file tail $::design_path]].spef
      write_spef $file
      foreach tag $tags {
        foreach mode {func shift} {
          read_spef -corner ${mode}_$tag $file
        }
      }
      set ::parasitics "extracted from the routes"
    } elseif {[catch {estimate_parasitics -global_routing}]} {
      estimate_parasitics -placement
      set ::parasitics "estimated from the placement"
    } else {
      set ::parasitics "estimated from the global routes"
    }
    puts "note: no SPEF given, so the parasitics are $::parasitics"
    return
  }
  foreach tag $tags {
    set file $::spef_files
    foreach item $::spef_files {
      if {[regexp "^${tag}=(.+)$" $item -> path]} {
        set file $path
      }
    }
    if {[string first = $file] >= 0} {
      error "no SPEF for corner $tag in $::spef_files"
    }
    foreach mode {func shift} {
      read_spef -corner ${mode}_$tag $file
    }
  }
  set ::parasitics "from SPEF"
}

# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read. Read before the parasitics, they took another register than sign-off does
# on Routing run 25, and the hold slack of input ports in the shift mode read up to 18 ps better
# than sign-off's. Read again once the parasitics are in, they take sign-off's.
proc read_port_budgets {tags} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_[lindex $tags 0]
}

proc has_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

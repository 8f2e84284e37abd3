# Layout settings shared by every stage of rob

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $::env(LAYOUT_THREADS)

proc read_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
}

# views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $kind $vt]
  }
}
lappend slow_libs {*}$macro_libs

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# wire estimates
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# floorplan
set site_name asap7sc7p5t
# The die is that of a 62% starting utilization of the netlist at the RTL freeze (26,835 um2 of
# cells and macros: a core of 43,282 um2), with a 2.2:1 outline and the core 2.16 um inside it, each
# side snapped up to whole sites and rows: 315.522 x 143.640 um, 45,321.6 um2, within the
# specification's 45,400 um2, and a core of 311.202 x 139.320 um (43,356.7 um2, 61.89% filled).
set die_width 315.522
set die_height 143.640
set core_margin 2.16
set south_band_height 48.0
set fifo_south_channel 5.4
set fifo_channel 10.0
set fifo_joint_offset 2.5
# Cells are kept out of the south channel under FIFO 0 and out of the strip's first rows over it,
# from this far west of the macro to this far east. Every FIFO macro's read data pass west under
# FIFO 0, and its own come down from its pins into the same corner, which was the most crowded spot
# of every placement by the router's estimate and held its last violations (Routing run 10).
set fifo_corner_west 2.0
set fifo_corner_east 1.0
set fifo_corner_north 4.0
set pin_channel_min 10.0
set link_pin_channel 3.0
set macro_halo 1.0
# The macros' obstructions cover M1 to M4 over their whole bodies, so two macros back to back
# either abut or keep the M4 spacing to wide metal between them.
set macro_spacing 0.072
set pin_layer_horizontal M4
set pin_layer_vertical M5
set track_pitch 0.048
set track_offset 0.012
set tap_cell TAPCELL_ASAP7_75t_R

# fences
set fence_density 0.5
# The release cluster's box holds only registers, and the tree stage adds its leaf buffers and hold
# cells inside it; at 0.5 the legalization after the tree found 7 to 12 sites too few in two
# placements of release 1.3 (Routing run 24, record).
set cluster_density 0.4

# Release decision registers, kept in one box beside the link memory: the decision's C4 stage,
# the retiring slot, and the release candidate that a grant retires. A pattern may match nothing
# while the RTL changes. The pending vector and the arrival's match vector stay out of the box.
# Every bit of them has readers or sources at its slot all along the slot table, and with them
# in the box 376 long nets met in the north-east corner, which detailed routing could not close
# (Routing run 3).
set release_cluster_patterns {
  *u_depcheck?c4_pred* *u_depcheck?c4_slot*
  *u_depcheck?c4_valid* *u_depcheck?c4_hit* *u_depcheck?retire_slot_q* *u_depcheck?retire_valid_q*
  *u_release?cand_slot_q* *u_release?cand_valid_q* *u_release?cand_onehot_q* *u_release?cand_high_q*
  *u_release?cand_low_q*
}

# release engine, beside the release cluster
set release_engine_patterns {*u_core?u_release?*}

# scan
set scan_chains 16
# first registers of the rob_sync wrappers, named meta in every instance
set synchronizer_first_stage_patterns {*_sync?meta*}

# placement
set place_density 0.65

# Repair may not pick the weak cells, and sizes the clock gates no further. The scan flops are free
# to grow, since every size of SDFH has the same pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# The specification's share of SLVT cells is small, and timing-driven global placement would spend
# it all on paths that need none, so SLVT is kept for setup repair after placement.
set slvt_cells {*_ASAP7_75t_SL}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# timing scenes
# After the clock tree, setup is judged at the slow corner and hold at all three, each in both modes.
# The macros have one typical view, which every corner takes under the constraints' derate.
set scene_corners {slow SS typical TT fast FF}

proc corner_libraries {tag} {
  set libs {}
  foreach lib $::slow_libs {
    if {$lib ni $::macro_libs} {
      lappend libs [string map [list _SS_ _${tag}_] $lib]
    }
  }
  return $libs
}

# The scenes exist before the constraints are read, so that the port budgets of a built tree are
# taken from every corner. Set ::clock_tree_built first once the tree stands.
proc read_scenes {} {
  foreach {corner tag} $::scene_corners {
    foreach lib [corner_libraries $tag] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    foreach {corner tag} $::scene_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libraries $tag] $::macro_libs]
    }
  }
  read_sdc -mode func $::env(FUNC_SDC)
  set ::scan_en_free 1
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_scene func_slow
}

# tool layer
# Options and steps that only the router has come from the file in LAYOUT_HOOKS, so that the stage
# scripts keep to OpenROAD's commands. Without that file every hook is empty.
namespace eval hook {}
proc hook {name} {
  if {[llength [info procs ::hook::$name]] == 0} {
    return {}
  }
  return [::hook::$name]
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# clock tree
# SLVT buffers keep the lclk tree under the specification's 380 ps at the slow corner, where RVT
# buffers gave a mean late arrival of 448 ps. The skew aim leaves the routes room under the
# 60 ps limit.
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_skew_aim 30

# timing repair, in ps
# The hold margin covers the gap between the flow's parasitics and sign-off's extraction.
set setup_margin 0
set hold_margin 10

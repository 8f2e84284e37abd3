# Picture of the ECO's changed area: the patch's cells and their nets over the released cells

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/final.def
set block [ord::get_db_block]

# Wires are hidden, so the released cells show as outlines; the patch's cells are highlighted,
# and so are their nets but the wide ones (clock leaves and scan enables).
foreach hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/*
                "Shape Types/Special Routing/Segments" "Shape Types/Special Routing/Vias"
                Misc/Instances/Pins Misc/Instances/Names} {
  gui::set_display_controls $hidden visible false
}
set in [open $::env(IMAGE_INSTANCES)]
foreach name [split [string trim [read $in]] \n] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    puts "FAIL ECO picture: no instance $name"
    exit 1
  }
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 40} {
      gui::highlight_net [$net getName] 1
    }
  }
}
close $in
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit

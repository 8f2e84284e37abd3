# First global placement of rob, for stitching the scan chains by location

source [file dirname [info script]]/settings.tcl

read_stage scan_swap
read_slow_libraries
read_sdc $::env(FUNC_SDC)
set_wire_values
set_dont_use [concat $dont_use_cells $slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

write_stage global_place

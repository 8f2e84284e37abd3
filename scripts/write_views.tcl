# Netlist and DEF of a layout database of rob, for the checks that read no database

source [file dirname [info script]]/timing_setup.tcl

read_design $design_path
write_verilog $::env(CHECK_VIEWS).v
write_def $::env(CHECK_VIEWS).def

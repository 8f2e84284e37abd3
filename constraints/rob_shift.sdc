# rob, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# tclk reaches every clock root through the root muxes.
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 8 [get_clocks tclk]

# Shift mode: the root muxes select tclk and every scan flop shifts.
set_case_analysis 1 [get_ports scan_mode]
# The functional clocks are held low while scan_mode is high, so that the root muxes switch without a
# glitch and only tclk reaches the roots.
set_case_analysis 0 [get_ports {lclk nclk rclk}]
# The layout flow sets scan_en_free to leave scan_en open. OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1, so the registers behind the gates would go untimed and unrepaired.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] rob_common.tcl]

# test ports
set test [at_mean_arrival tclk]
set_input_delay {*}$test -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$test -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$test -min 0 [get_ports scan_out[*]]

# functional ports
# The neighbors shift on the same tclk, so the functional ports are timed against it with the test ports' budget.
set functional_inputs [get_ports {lnk_rsp_valid lnk_rsp_tag[*] lnk_rsp_status[*] lnk_rsp_data[*] noc_desc_valid noc_desc_tag[*] noc_desc_class[*] noc_desc_hash[*] noc_rsp_ready ring_in_*}]
set functional_outputs [get_ports {lnk_rsp_credit noc_desc_ready noc_rsp_valid noc_rsp_tag[*] noc_rsp_status[*] noc_rsp_data[*] ring_out_*}]
set_input_delay {*}$test -max 2000 $functional_inputs
set_input_delay {*}$test -min 0 $functional_inputs
set_output_delay {*}$test -max 2000 $functional_outputs
set_output_delay {*}$test -min 0 $functional_outputs

# resets
# Each reset is asserted at any time and released through a synchronizer, now clocked by tclk. Bounded
# by one tclk period without clock latency, and no removal or hold check.
set_max_delay -ignore_clock_latency -from [get_ports {lrst_n nrst_n rrst_n}] 10000
set_false_path -hold -from [get_ports {lrst_n nrst_n rrst_n}]

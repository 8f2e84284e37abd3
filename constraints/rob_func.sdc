# rob, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name lclk -period 640 [get_ports lclk]
create_clock -name nclk -period 625 [get_ports nclk]
create_clock -name rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 20 [get_clocks {lclk nclk}]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk nclk rclk}]

# Functional mode: the root muxes pass lclk, nclk and rclk, and no scan flop or clock gate is in test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# tclk is held low outside scan, so it reaches no clock root through the muxes.
set_case_analysis 0 [get_ports tclk]

source [file join [file dirname [info script]] rob_common.tcl]

# response in (lclk)
set link [at_mean_arrival lclk]
set link_inputs [get_ports {lnk_rsp_valid lnk_rsp_tag[*] lnk_rsp_status[*] lnk_rsp_data[*]}]
set_input_delay {*}$link -max 256 $link_inputs
set_input_delay {*}$link -min 20 $link_inputs
set_output_delay {*}$link -max 280 [get_ports lnk_rsp_credit]
set_output_delay {*}$link -min -15 [get_ports lnk_rsp_credit]

# descriptors (nclk)
set noc [at_mean_arrival nclk]
set descriptor_inputs [get_ports {noc_desc_valid noc_desc_tag[*] noc_desc_class[*] noc_desc_hash[*]}]
set_input_delay {*}$noc -max 310 $descriptor_inputs
set_input_delay {*}$noc -min 20 $descriptor_inputs
set_output_delay {*}$noc -max 280 [get_ports noc_desc_ready]
set_output_delay {*}$noc -min -15 [get_ports noc_desc_ready]

# response out (nclk)
set response_outputs [get_ports {noc_rsp_valid noc_rsp_tag[*] noc_rsp_status[*] noc_rsp_data[*]}]
set_output_delay {*}$noc -max 280 $response_outputs
set_output_delay {*}$noc -min -15 $response_outputs
set_input_delay {*}$noc -max 310 [get_ports noc_rsp_ready]
set_input_delay {*}$noc -min 20 [get_ports noc_rsp_ready]

# ring (rclk)
set ring [at_mean_arrival rclk]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# crossings between lclk and nclk
# The two clocks are asynchronous. Every path between them ends in a two-stage synchronizer, or is data
# that a Gray pointer or handshake holds still until it is read, so it is bounded by the shorter period
# without clock latency (which also keeps the skew of a Gray pointer under one increment) and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks nclk] 625
set_false_path -hold -from [get_clocks lclk] -to [get_clocks nclk]
# nclk to lclk, for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks nclk] -to [get_clocks lclk] 625
set_false_path -hold -from [get_clocks nclk] -to [get_clocks lclk]

# crossings with the ring node
# rclk is asynchronous to both. The register copies and the counter snapshot cross by request and
# acknowledge through synchronizers, with the data held still for the whole handshake. Bounded by the
# faster clock's period without clock latency, and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk] 640
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]
# lclk to rclk (counter snapshot and the credit limit acknowledge), for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk] 640
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
# rclk to nclk (class map copy), for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks nclk] 625
set_false_path -hold -from [get_clocks rclk] -to [get_clocks nclk]
# nclk to rclk (class map acknowledge), for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks nclk] -to [get_clocks rclk] 625
set_false_path -hold -from [get_clocks nclk] -to [get_clocks rclk]

# resets
# Each reset is asserted at any time and released through a synchronizer in its own domain, and it
# also pulls the handshake outputs of its neighbor low at once. Bounded by its own clock's period
# without clock latency, and no removal or hold check.
set_max_delay -ignore_clock_latency -from [get_ports lrst_n] 640
set_false_path -hold -from [get_ports lrst_n]
# nrst_n, for the same reason
set_max_delay -ignore_clock_latency -from [get_ports nrst_n] 625
set_false_path -hold -from [get_ports nrst_n]
# rrst_n, for the same reason
set_max_delay -ignore_clock_latency -from [get_ports rrst_n] 5000
set_false_path -hold -from [get_ports rrst_n]

# scan ports
# In functional mode scan_in reaches only scan inputs that scan_en holds off, so it is bounded by one
# tclk period with no hold check. Until the chains are stitched scan_in drives nothing and there is
# no path to bound. scan_out needs no exception, since its gate holds it low while scan_mode is 0.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]
if {$stitched} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_in[*]] 10000
    set_false_path -hold -from [get_ports scan_in[*]]
}

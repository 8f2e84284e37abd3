# skewed_block, functional mode (ps): the clocks of rob, propagated through the block's buffers
create_clock -name lclk -period 640 [get_ports lclk]
create_clock -name nclk -period 625 [get_ports nclk]
create_clock -name rclk -period 5000 [get_ports rclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

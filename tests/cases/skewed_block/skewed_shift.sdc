# skewed_block, shift mode (ps): tclk comes in on the lclk root, as through rob's root muxes
create_clock -name tclk -period 10000 [get_ports lclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports scan_en]

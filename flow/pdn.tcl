# Power grid of rob

source [file dirname [info script]]/settings.tcl

read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. M1 rails are stitched by M2 rails and M5/M6 straps, M7 ties them to the M8/M9 mesh,
# and the M9 straps become the supply pins that the die's bumps feed. M8 and M9 carry no signals, so
# their pitch is set by the drop alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants the V6 cuts 45 nm apart and the V8 cuts wider than pdngen sets them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# FIFO macros. Each draws about 12.6 mA at full rate, nine of them in 116 um of the south band,
# so each gets M6 and M7 straps every 4.32 um of its own that carry the current from its M5 straps
# straight up to M8. Denser M5 straps (0.216 um every 2.16 um) gained no drop and took the tracks
# that routing needed at the west end of the row (Routing run 8).
define_pdn_grid -name fifo_macros -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid fifo_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid fifo_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid fifo_macros -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}
add_pdn_connect -grid fifo_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo_macros -layers {M7 M8}

# Buffer and link memories. Their M4 supply pins run east-west over the whole body, so M5 straps
# at a pitch under the link memory's 8.36 um width reach both nets, and M6 ties them to the core grid.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeregfile_128x64} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn

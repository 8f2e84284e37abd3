# Tongatapu-ROB: the specification's limits for the level rob

kind = "block"
kit = "asap7"

# planned 80,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 0.8

# clocks: uncertainty is [hold, setup]
[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["nclk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets: [min, max] in ns, against the mean clock arrival at the registers
[[timing.port]]
name = ["lnk_rsp_*"]
modes = ["func"]
input_ns = [0.020, 0.256]

[[timing.port]]
name = ["noc_desc_*"]
modes = ["func"]
input_ns = [0.020, 0.310]

[[timing.port]]
name = ["noc_rsp_*"]
modes = ["func"]
output_ns = [-0.015, 0.280]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# sustained workload: delivered responses per lclk cycle
[[goal]]
figure = "bench_rsp_per_cycle"
min = 0.95

# outline at RTL freeze: the die that a starting utilization of 62% gives the frozen netlist, rounded
# up to the next 100 um2 (release 1.3: 26,835 um2 of cells and macros, a core of 43,282 um2 and a die
# of about 45,320 um2 with a 2.2:1 outline once snapped to rows and sites)
[[goal]]
figure = "die_area_um2"
max = 45400

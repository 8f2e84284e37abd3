# Sign-off configuration of the level rob
include = "signoff/rob.limits.toml"
design = "design.json"

# CI points layout_def at the placed DEF for the placement and macro checks (-D layout_def=...).
# A run on another build folder names it with -D build=... and -D layout_def=....
[vars]
build = "build/rob"
layout_def = "build/rob/layout/final.def"

[files]
synth = "$build/synth/synth.v"
def = "$layout_def"
gds = "$build/layout/final.gds"

# macros
# The kit ships no model of fakeram7_64x256 and fakeregfile models with the wrong ports, so each has its own.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_shift.sdc"]

# port budgets the specification's limits leave out
# The reverse signals take the budget of the forward group that they pace.
[[timing.port]]
name = ["lnk_rsp_credit", "noc_desc_ready"]
modes = ["func"]
output_ns = [-0.015, 0.280]

[[timing.port]]
name = ["noc_rsp_ready"]
modes = ["func"]
input_ns = [0.020, 0.310]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# In shift mode the neighbors shift on the same tclk, and every port takes the test ports' budget.
[[timing.port]]
name = ["lnk_rsp_valid", "lnk_rsp_tag*", "lnk_rsp_status*", "lnk_rsp_data*", "noc_desc_valid", "noc_desc_tag*", "noc_desc_class*", "noc_desc_hash*", "noc_rsp_ready", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["lnk_rsp_credit", "noc_desc_ready", "noc_rsp_valid", "noc_rsp_tag*", "noc_rsp_status*", "noc_rsp_data*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# structure
# Where a scan chain passes from one clock tree to another the stitching puts a lockup latch, which
# holds the last bit for half a cycle so that the next flop's earlier clock cannot take it early.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock trees on the chains, by the scan stitching"

# crossings
[[crossing]]
scheme = "reset"
from = ["lrst_n", "nrst_n", "rrst_n"]
modes = ["func"]
reason = "each reset pin is asserted at any time and released through a two-stage synchronizer of its own domain; nrst_n also reaches lclk as the synchronized nclk reset state, for the credit hold"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "nrst_n", "rrst_n"]
modes = ["shift"]
reason = "in shift mode tclk clocks the same reset synchronizers, so each reset pin still reaches only their first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.flush_request", "u_reset_ctrl.u_request_sync.q", "u_reset_ctrl.link_state", "u_class_map_copy.request", "u_class_map_copy.acknowledge", "u_credit_limit_copy.request", "u_credit_limit_copy.acknowledge", "u_counter_snapshot.request", "u_counter_snapshot.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshakes (the lclk/nclk flush and the three register copies), and the held link reset level that clears the counter snapshot, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rsp_fifo.write_gray", "u_rsp_fifo.read_gray", "u_desc_cross.write_gray", "u_desc_cross.read_gray", "u_desc_cross.returned_gray"]
gated_by = ["u_reset_ctrl.u_request_sync.q", "u_reset_ctrl.flush_request", "u_reset_ctrl.u_acknowledge_sync.q", "u_reset_ctrl.u_lclk_reset_sync.stages"]
reason = "Gray-coded pointers of the response FIFO and the descriptor FIFO, and the Gray count of returned slot reservations; one bit moves per step, and the crossing's bound of the shorter period keeps their skew under one step. The synchronizers are cleared by the flush and by the lclk reset of their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_class_map_copy.holding", "u_credit_limit_copy.holding", "u_counter_snapshot.holding"]
reason = "register copies, held still by the source from before its request rises until the acknowledge returns; the target loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cross.memory"]
reason = "words of the 8-deep descriptor FIFO, written before the Gray write pointer that exposes them leaves its synchronizer, and read only below it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains and their ports are wired only in the layout"

# power workload: the steady window of the sustained run
[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Release 1.2 brings the power on the workload 10% below release 1.1's 218.4 mW (Sign-off run 6).
[[goal]]
figure = "power_mw"
max = 196

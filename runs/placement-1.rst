Placement run 1
===============

This run took rob from the synthesized netlist through floorplan, power grid,
scan swap, first global placement, scan stitching and legal placement, with
the layout flow at 8 threads, and timed the placed design at the slow corner
(SS, 0.63 V, 100 C) in both modes. It is the first placement of the real RTL.

Netlist
-------

The netlist is that of ``make synth`` on the RTL of the day, after the clock
gate wrapper became an ICG instance, built in a separate folder since the
level's own build folder held no netlist yet. It has 101,188 cells (22,891 registers)
and 14,323.3 um2 of standard cells beside the 14,836.4 um2 of the 18 macros.
Synthesis estimated nclk 48 ps and lclk 29 ps short with ideal clocks.

Floorplan
---------

The core is sized from the netlist: (14,323.3 + 14,836.4) um2 / 0.62 gives
47,032 um2. With the die held at 2.2:1 and a core margin of 2.16 um, the die
height h solves (2.2 h - 4.32)(h - 4.32) = 47,032, so h = 149.36 um. After
snapping to sites and rows the core is 324.270 x 144.990 um (62.02%) and the
die 328.590 x 149.310 um (2.2007:1).

The south band holds the FIFO row (28 um tall) and, above it, the merge
logic. We give it 34 um, that is the FIFO height, a 1 um halo and five rows of
merge logic. The buffer row spans the whole core width, so its four pin
channels take all the width that the eight 33.25 um macros leave.

========================== ===================== ==========================================
Item                       Orientation           Place (um)
========================== ===================== ==========================================
FIFO macros, 4 pairs and 1 MY and R0, last MY    x 108.378 to 223.658, y 2.160 to 30.160
FIFO pin channels          keep-out              10.0 between pairs, 5.0 east of the last
buffer macros, 4 pairs     MY and R0 per bank    x 2.160 to 325.930, y 36.192 to 82.992
buffer pin channels        keep-out              14.43 wide, one per bank pair
link memory                R0                    x 164.322 to 172.682, y 83.184 to 116.784
link memory pin channel    keep-out              3.0 wide, west of the macro
release cluster            fence                 x 142.85 to 161.32, y 82.99 to 101.35
NoC read side              fence                 x 104.22 to 107.37, y 2.16 to 5.13
south band                                       y 2.16 to 36.19 (34.03 um)
north band                                       y 82.99 to 147.15 (64.16 um)
========================== ===================== ==========================================

Pins run in the committed pin order: the NoC group over x 2.16 to 108.37 and
the link group over x 228.66 to 326.43 on the south edge (both at a 0.182 um
pitch), the ring groups over the north band on the west and east edges, and
the test pins across the north edge. The release cluster holds 581 registers
(the pending vector, the arrival's match vector, the C4 stage, the retiring
slot and the release candidate) at a density of 0.5. The NoC read side holds
the FIFO read pointer and the read clock gate (16 cells) at the NoC group's
end of the south edge.

Picture
-------

.. image:: placement-1.png

The units are drawn in colors: tracker green, slot table yellow, dependency
check cyan, release engine magenta, output stage and response FIFO red,
descriptor crossing and output queue dark green, ring node and counters
purple. The tracker sits beside the link memory, with the release cluster to
the memory's west, and the slot table fills the rest of the north band.

Results
-------

========== ===== ================ ==================
Mode       Clock Worst setup (ps) Target (ps)
========== ===== ================ ==================
func       lclk  8.2              -32
func       nclk  17.7             -31
func       rclk  1578.4
shift      tclk  4444.8
========== ===== ================ ==================

Total negative slack is 0 in both modes. Clocks are ideal and wires are
estimated from the placement, so hold is not judged yet. The worst lclk path
is the release decision itself, from the match vector to the predecessor's
pending bit::

    0.0    0.0 ^ u_core.u_depcheck.c3_match[64]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   51.0   51.0 ^ u_core.u_depcheck.c3_match[64]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
   48.8   99.8 ^ rebuffer5355/Y (BUFx2_ASAP7_75t_SL)
   ...
          620.0 ^ u_core.u_depcheck.c4_pred_pending$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
            8.2   slack (MET)

================================ ========================================
Figure                           Value
================================ ========================================
placed cells                     119,247 (68.2% of the core with macros)
SLVT share                       13.3% of standard cells
scan flops                       22,885 in 16 chains of 1430 to 1431
lockup latches                   16 (chains 8 and 13 cross three trees)
first synchronizer stages        393, none at a chain end
flops left off the chains        6 (reset synchronizers, no scan twin)
================================ ========================================

=============== ============
Stage           Time (s)
=============== ============
floorplan       1
power grid      0
scan swap       1
global place    21
scan stitch     1
place           26
placed timing   1 + 1
=============== ============

Changes made in this run
------------------------

The first trials, on the RTL of an hour earlier, missed lclk by 436 ps after
placement. The worst paths were the tracker's line search and duplicate check,
where the broadcast of the A1 tag and hash to 256 slots went through chains of
undersized inverters that the timing-driven global placement had left. Setup
repair after placement cut the miss to 176 ps but left 32.5% SLVT cells, most
of them placed by the global placement's own repair on paths that needed no
speed. SLVT is now barred in the first global placement and allowed in the
repair after it.

The picture of that run showed slot table cells in both corners of the south
band, whose rows were filled to 58% against 65% in the north band. We lowered
the south band from 40 to 34 um, which moves about 1,900 um2 of rows north and
brings the buffer row 6 um closer to the FIFO row. A fence that held the
release engine east of the link memory was also tried, before setup repair
was added, and dropped: the worst lclk slack fell by 176 ps and that of the
release decision by 62 ps.

========================================== ========= ========= ============ =====
Variant (RTL of the earlier trials)        lclk (ps) TNS (ps)  release (ps) SLVT
========================================== ========= ========= ============ =====
no repair after placement                  -436      -116,219  -102
release engine fenced, no repair           -612      -147,197  -164
setup repair, SLVT free                    -176      -27,494   -51          32.5%
setup repair, SLVT barred in global place  -183      -35,898   -92          25.3%
same, south band 34 um instead of 40 um    -143      -22,588   -37
========================================== ========= ========= ============ =====

On this run's netlist, the worst lclk path started at a scan flop of size x1
whose QN drove 13 fF with a 208 ps slew. The scan flops had been barred from
repair together with the rest of the scan cells, so none could grow. Every
size of SDFH has the same pins, so they are now free to grow. The RTL had also
moved the release decision onto a registered match vector and a candidate
split into two one-hot halves, and those registers joined the release
cluster, which brought lclk to zero.

nclk then missed by 43 ps on a port path. ``noc_rsp_ready`` arrives 310 ps
into the 625 ps period and goes through logic into the FIFO read pointer and
the read clock gate's enable. The global placement had put the read pointer
at x 248 um, beside the link pins and 140 um from its port, and over three
seeds its slack moved between -43 and +2 ps. The read pointer and the read
clock gate are now fenced at the NoC group's end of the south edge, and nclk
met by 18 to 23 ps over the same three seeds. Registering ``noc_rsp_ready`` at
the port, as the plan's port budget assumes, would remove the path.

========================================= ========= ========= ========= ============
Variant (this netlist)                    lclk (ps) nclk (ps) TNS (ps)  release (ps)
========================================= ========= ========= ========= ============
scan flops fixed in size, 293 in cluster  -55.0     16.7      -484.5    16.4
scan flops free to grow                   -49.9     6.4       -56.8     34.0
same, 581 in cluster                      -7.3      -43.3     -1,608    13.8
same, global placement seed 2             7.7       2.1       0
same, global placement seed 3             -8.2      -9.0      -41.3
same, NoC read side fenced (this run)     8.2       17.7      0         8.2
same, global placement seed 2             -3.5      18.1      -3.5
same, global placement seed 3             -13.2     22.5      -29.0
========================================= ========= ========= ========= ============

Checks
------

The floorplan check passed all 12 items on the placed DEF, and its bad case
failed on the turned macro, its missing pin keep-out and the pin on the wrong
edge. The committed pin order matched its generator. The early sign-off run
on the placed DEF passed all it runs (lock, taps, exceptions, constrained and
sdc), with 98,618 endpoints timed.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 16 s
  PASS  constrained  19 of 19 items passed, 262 s
  PASS  exceptions   3 of 3 items passed, 263 s
  PASS  sdc          23 of 23 items passed, 264 s

Not run
-------

Hold, clock trees, routing, IR drop and the sign-off checks beyond the early
run are not part of this stage. The chains were traced in the DEF, but no
shift simulation was run. The macro timing rests on typical-only views, so
every slack on a macro path is an estimate.

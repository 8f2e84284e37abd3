Routing runs 19 and 21: layers for the macro reads, and chains by clock gate
============================================================================

Routing run 18 missed setup at SS by 94.5 ps, all of it on the far buffer
bank's reads into the output stage. These runs went after that miss and
after its 9,786 hold cells, at 8 threads, from Routing run 18's placement
and netlist (RTL of 59a1957). Both were stopped before the repair stage.
Routing run 20, the run that was taken on, is recorded apart.

Why bank 3's reads missed
-------------------------

The worst net of Routing run 18, from ``g_bank[3].u_ram.u_low/rd_out[130]``
to its merge gate 153 um west, was read from the final DEF and compared with
the same net of release 1.1 (the rebuilt 1.1 database):

============================= ====================== ======================
Net ``rd_out[130]`` of bank 3 Release 1.1            Routing run 18
============================= ====================== ======================
pin to load (x, y)            276.4 to 151.3 um      276.4 to 123.1 um
load                          38.8 fF                55.9 fF
wire delay at SS              69.3 ps                326.9 ps
pieces of wire, M2 / M3       2 / 5                  291 / 209
pieces of wire, M4 to M7      117                    156
global-route guides, M2 / M3  not read               31 / 39
============================= ====================== ======================

The global route already laid part of the net on M2 and M3 along the strip
between the macro rows, and detailed routing then jogged it there. Over the
2,048 read nets of the four banks, those with more than 30 um on M2 and M3
rose from 418 (release 1.1) to 480; on bank 3 alone they fell from 175 to
150, but bank 3's 512 read nets grew from 70,900 to 85,400 um of wire in
all. The routed repair
of Routing run 18 had tried faster layers for 32 late nets and taken them
back for the violations that they brought.

Routing run 19: all long macro nets on M5 to M7 (commit 7463828)
----------------------------------------------------------------

Before global routing, the 1,633 nets that a macro output drives over 60 um
or more (half perimeter of their pins) were given the layers M5 to M7
(``set_net_routing``), over the macros, whose obstructions end at M4.

========================================= ============== ==============
Figure                                    Routing run 18 Routing run 19
========================================= ============== ==============
global route, setup at SS before repair   -352.6 ps      -214.9 ps
global route, setup at SS after repair    -54.8 ps       -54.3 ps
global route, TNS at SS after repair      -7,253 ps      -12,398 ps
overflowed gcell edges                    0              0
detailed route                            1 violation,   13,456 left,
                                          1,903 s        stopped, 1,113 s
========================================= ============== ==============

The router stopped itself (DRT-9910) and named the cause: too many wires
over the blocks, most over ``g_bank[2].u_ram.u_high``, the macro that bank
3's reads cross. The violations were end-of-line keep-outs (4,929), shorts
(4,070, 2,800 of them on M6) and end-of-line spacing (1,970). The router's
routability estimate of the tree stage's placement (``check_routability``,
no timing, 80 s) gave the same verdict on smaller sets:

======================================== ===================================
Nets given a layer range                 first detailed pass, estimated
======================================== ===================================
none (Routing run 18)                    10,168 violations
443 nets of 120 um or more, M5 to M7     53,466 ("one in ten such dies
                                         stayed open")
443 nets of 120 um or more, M4 to M7     43,843
======================================== ===================================

So a layer range given to every long macro net before routing costs the
route more than it gains; the run's change was reverted (commit 697d33e).
The repair stage now gives the range only to the nets on paths that miss
setup after detailed routing (commit 5e79a3a): on Routing run 18's repaired
database that was 29 nets, and setup at SS went from -94.5 to -21.2 ps, with
15 router violations left after 900 s for the next route call.

Routing run 21: chains stitched by clock gate
---------------------------------------------

Routing run 18's hold cells were counted by the register that each one's
chain of hold cells ends at. The 4,017 cells over release 1.1 sit almost all
on scan inputs: 1,203 on the slot rows' hash fields (172 in 1.1), 508 on
their tags (68), 292 on the walk queue (80), 286 on the rows' pred fields
(25) and 150 on the counter holding register (16). Stitched by location
alone, the chains step between flops of different clock gates, and in shift
mode each gate's branch takes the clock at its own time. Run 21 stitched the
flops behind each clock gate one after the other in the chain (a change of
``flow/scan_stitch.tcl`` that was not taken into main), which left 1,162
steps between clock gates in the 16 chains.

========================================= ============== ==============
Figure                                    Routing run 18 Routing run 21
========================================= ============== ==============
hold cells after the tree stage           7,260          6,388
hold cells after global routing           9,782          6,743
standard cells after global routing       15,988.5 um2   15,529.9 um2
SLVT share after global routing           22.6%          19.8%
tree stage, setup at SS                   -35.2 ps       -0.8 ps
lclk at SS after the tree, max / spread   371.8 / 48.3   384.2 / 48.1
global route, setup at SS after repair    -54.8 ps       -135.9 ps
lclk at SS on global routes, max / spread 396.4 / 46.4   417.8 / 57.8
========================================= ============== ==============

The chains by gate take 3,039 hold cells and 458.6 um2 off the block, which
would bring the final fill from 72.3% to about 71.2% of the core. But the
new placement's lclk tree was longer and wider, and on global routes the
bank select ``c5_bank`` reached the output stage's 512 merge registers 65 ps
late (launch 417.5 ps, capture 351.9 ps) through an AO332x1 of 138.6 ps, at
-135.9 ps. The run was stopped in detailed routing, since it could not
reach sign-off within the time left for this release; the stitching by gate
waits for a layout that can take its tree as well.

Not checked
-----------

Neither run reached the repair stage, fill or the GDS, and sign-off did not
run on either. The routability estimates are the router's own forecast and
vary by a few hundred between near-equal placements. The hold-cell count by
register follows each hold cell's output through further hold cells to the
first other cell; a hold cell that drives two registers is counted once.

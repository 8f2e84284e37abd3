Clock tree run 1
================

This run built the clock trees of rob on the placement of the 188-slot netlist
(79,953 cells, the RTL of commit b1203b1), then repaired
setup and hold with the trees in place. It is the ``cts`` stage of the layout
flow (``flow/cts.tcl``) at 8 threads, and took 230 s. Timing is on wires
estimated from the placement, in both modes and at all three corners (SS 0.63
V 100 C, TT, FF). The port budgets follow the tree, since the constraints are
read again once it stands.

Trees
-----

Each functional clock gets its own tree from its root mux, built by the router's
tree builder with the skew it may spend bounded to 45 ps, which leaves 15 ps
of the specification's 60 ps for routing. The figures below are the midpoint
of the early and late arrival at the register clock pins, clock gates and
macros left out, as the sign-off constraints count the mean.

===== ========= ========= ============= ========= ============= ============
Clock Registers Mean (ps) Max (ps)      Spread    Mean TT (ps)  Mean FF (ps)
===== ========= ========= ============= ========= ============= ============
lclk  15,958    307.9     327.3         40.4      236.0         198.0
nclk  2,133     216.7     217.8         9.6       165.9         138.8
rclk  392       229.5     234.9         7.1       177.1         150.0
===== ========= ========= ============= ========= ============= ============

Both lclk and nclk stay under the specification's 380 ps of insertion at the
slow corner, and their spread under its 60 ps of skew. ``report_clock_skew``
gives 168 ps for lclk and nclk because it pairs a register with the FIFO
clock gates' enables, which the tree builder clocks early on purpose (a gate
that drives a macro sits one gate delay ahead of it).

The first tree, of RVT buffers, had a mean late arrival of 448 ps on lclk at
the slow corner. Its path to the CAM ran through six buffer levels of 55 to
70 ps each behind the root mux. We then gave the tree builder LVT and SLVT
buffers, BUFx4f to BUFx24, with BUFx24 at the root:

================ ==================== ============ ============
Tree cells       lclk mean late (ps)  lclk spread  nclk mean
================ ==================== ============ ============
RVT (default)    447.8                30.8         251.2
LVT              386.5                28.8         262.1
SLVT             351.5                31.4         230.8
================ ==================== ============ ============

These trials ran on the netlist of the hour before (80,024 cells), with the
late arrival (5% derate) as the measure. SLVT took lclk 96 ps lower and costs
about 650 clock buffers, under 1% of the cells.

Macro clock pins
----------------

Every macro clock pin hangs behind its own clock gate (a buffer bank, a FIFO
port, the link memory's write and read sides). The tree builder balances these
gated branches against the registers, so the macros are on the register
trees, not on a tree of their own. At the slow corner the buffer and link
memory pins arrive between 20.9 ps before and 19.5 ps after the lclk mean, the
FIFO write pins 13.9 to 20.1 ps before it and the FIFO read pins within 8.5 ps
of the nclk mean, all inside the registers' own spread.

We tried the other way too: the macro clock pins taken off before the tree and
put back behind their gates after it. The gates were then balanced as plain
sinks, with no buffer behind them, and the FIFO write gate drove its nine
macros directly, whose pins arrived 1.2 to 1.6 ns late. The pins therefore
stay connected through the tree build.

Repair
------

Setup was repaired first and hold after it, with a hold margin of 10 ps on
top of the constraints' 8 ps of hold uncertainty, in both modes at all three
corners. The hold repair added 4,166 buffers.

============== ============= ============= ============ ============
Scene          Setup WNS     Setup TNS     Hold WNS     Hold TNS
============== ============= ============= ============ ============
func, SS       -8.9          -9.5          23.3         0
func, TT       63.3          0             15.9         0
func, FF       94.5          0             10.0         0
shift, SS      4363.1        0             23.3         0
shift, TT      4459.5        0             15.9         0
shift, FF      4514.9        0             3.7          0
============== ============= ============= ============ ============

================================ ===================================
Figure                           Value
================================ ===================================
standard cells                   97,647, 14,104.2 um2
hold buffers                     4,166, 345.6 um2 (2.45% of cells)
SLVT cells                       13.0% of the standard cells
================================ ===================================

The worst setup end is the FIFO read clock gate's enable, which follows
``noc_rsp_ready`` in the same nclk cycle and is measured against the gate's
early clock. The release decision's worst path runs from
``u_core.u_depcheck.c3_match[181]`` to ``u_core.u_depcheck.c4_pred_pending``
with 34.5 ps to spare::

    Startpoint: u_core.u_depcheck.c3_match[181]$_SDFF_PP0_
    Endpoint: u_core.u_depcheck.c4_pred_pending$_DFFE_PP_
                                  34.5   slack (MET)

Not checked
-----------

These figures rest on estimated wires. The macros have typical-only views, so
every slack through a macro is an estimate. The reports are in
``build/rob/layout/reports/cts_*``.

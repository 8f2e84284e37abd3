Placement run 2: 188 slots
==========================

This run placed the netlist of commit ab74b6e, the first with ``SLOTS`` at
188, through the same stages as Placement run 1 (floorplan, power grid, scan
swap, global placement, scan stitching, legal placement with setup repair) at
8 threads, and timed it at the slow corner in both modes with ideal clocks.

The smaller netlist (11,325 um2 of standard cells against 14,403 um2 at 256
slots) shrank the core, since the floorplan sizes it from the netlist at 62%:

================ ==================== ====================
Figure           Placement run 1      Placement run 2
================ ==================== ====================
SLOTS            256                  188
core (um)        324.7 x 145.3        307.3 x 137.4
die ratio        2.1996               2.1981
starting util.   61.99%               61.96%
placed cells     121,293              94,770 (with taps)
scan flops       22,841               18,457
chains           16 of 1427 to 1428   16 of 1153 to 1154
lockup latches   9                    10
lclk WNS (ps)    -7.4                 +9.2
nclk WNS (ps)    +12.3                +21.7
TNS (ps)         -60.6                0
================ ==================== ====================

Both functional clocks meet the placement target (no worse than -32 ps on
lclk and -31 ps on nclk) with room. The worst lclk path is now inside the
release engine's walk queue, from ``u_core.u_release.head_third_q`` to
``u_core.u_release.walk_after_q`` (+9.2 ps). The release decision's own worst
path, from the C3 match vector to ``u_core.u_depcheck.c4_pred_pending``,
arrives at 583.1 ps against 600.3 ps required (+17.2 ps). The worst nclk path
ends in the output queue (``u_out_queue.head_data``, +21.7 ps); it starts at
``noc_rsp_ready``, which reaches the FIFO read enable and the read clock gate
through logic, and which the floorplan holds close to the NoC pins with a
small fence.

Placed timing report, functional mode (excerpt)::

    max_delay/setup group lclk
    u_core.u_release.walk_after_q[2]$_DFFE_PP_/D   591.64  582.48    9.16 (MET)
    max_delay/setup group nclk
    u_out_queue.head_data[477]$_DFFE_PP_/D         572.55  550.82   21.73 (MET)
    tns max 0.00

The shift mode meets tclk with 4.45 ns to spare. No chain ends on a
synchronizer's first stage (392 of them lie inside chains).

Not run: clock trees, hold, routing, IR drop. Slack on paths through a macro
rests on typical-only views and is an estimate.

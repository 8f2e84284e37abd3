Synthesis run 1: cell count and the choice of SLOTS
===================================================

The first full synthesis of the RTL at the slow corner (SS, 0.63 V, 100 C),
with scan-ready flops, the library's clock gates and every RTL register kept,
gave 100,048 cells at the planned 256 slots. That is 25% over the planned
80,000 cells. The slot table, the tracker's tag and line compares and the
release engine's per-slot state make up most of it, so we synthesized three
smaller slot counts from the same RTL, changing only the default of
``SLOTS`` in ``rob_top``.

======= ======== ========== ====================== =======
SLOTS   Cells    Registers  Area with macros (um2) SLVT
======= ======== ========== ====================== =======
256     100,048  22,900     28,700                 4.1%
224     90,929              27,368                 4.2%
192     81,144              25,974                 4.2%
188     80,024   18,463     25,804                 3.5%
======= ======== ========== ====================== =======

The counts include the 18 macros. Each slot costs about 306 cells, so 188 is
the multiple of 4 that comes nearest 80,000, and ``SLOTS`` is now 188. The
count at 188 by unit:

==================== =======
Unit                 Cells
==================== =======
slot table           25,184
tracker              13,524
core datapath stages 13,512
dependency check      6,846
release engine        6,694
output stage          2,265
counters              1,305
output queue          3,237
top level (port
registers, gating)    2,041
counter snapshot      1,754
descriptor crossing   1,693
response FIFO         1,314
ring node               379
other                   257
total                80,024
==================== =======

Synthesis estimated both functional clocks short with ideal clocks (lclk by
97 ps, nclk by 83 ps) and 12 ps short with clock trees. Its worst path runs
from the C4 predecessor register ``u_core/u_depcheck/c4_pred`` to the release
candidate ``u_core/u_release/cand_high_q``, which is the release decision.
The placed timing, which this estimate only approximates, is in Placement
run 1.

Not checked here: the placed and routed timing of the 188-slot netlist, and
whether the estimate's misses hold after placement.

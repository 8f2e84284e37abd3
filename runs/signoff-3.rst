Sign-off run 3: Routing run 10 from a clean checkout
=====================================================

This is ``make signoff`` (``signoff run signoff/rob.toml -j 4 --record``) in a
clean clone of commit 65d4a4c, with an empty home folder and nothing else on
the machine. The clone's CI run built synthesis, the equivalence proofs, the
placement with its early checks and the floorplan check, the clock trees and
the global route; each of them matched Routing run 10 to the byte (the same
stamps, the same placed DEF and the same global-route database). The later
stages, which take 55 minutes at 8 threads, were copied from Routing run 10,
which the same committed flow had built in the working tree; ``make gds`` in
the clone then found every stamp up to date and rebuilt nothing, and the
final netlist's equivalence proof passed there (10 s). The run took 62
minutes and ended::

    SIGNOFF FAIL rob (not signed off): 24 passed; failed: drc, slack; open: routing, lvs;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=========== ====== ============================================================
Check       Result Items
=========== ====== ============================================================
lock        PASS   2 of 2
size        PASS   2 of 2 (82,254 cells, buffers and ties aside)
structure   PASS   7 of 7
design      PASS   14 of 14
placement   PASS   4 of 4
lvs         OPEN   6 of 7: 12 shorts, under the pending row
crossings   PASS   8 of 8
grid        PASS   7 of 7
electrical  PASS   13 of 13, no port meets logic without a buffer
parasitics  PASS   3 of 3
slack       FAIL   41 of 43: setup at SS in ``func``, and the pending row's key
corners     PASS   11 of 11
equiv       PASS   6 of 6
coverage    PASS   3 of 3
bench       PASS   17 of 17
rtl         PASS   6 of 6
clocks      PASS   16 of 16
constrained PASS   19 of 19
exceptions  PASS   3 of 3
sdc         PASS   23 of 23
power       PASS   6 of 6, 220.3 mW at TT on the workload
gatesim     PASS   22 of 22
macros      PASS   15 of 15
ir          PASS   2 of 2
drc         FAIL   3 of 4: only the pending row, which nothing fails under
routing     OPEN   4 of 14: 25 markers in 9 rules, under the pending row
mutants     PASS   2 of 2
goals       PASS   2 of 2 (die 44,681 um2, 0.9878 responses per cycle)
=========== ====== ============================================================

Against Sign-off run 2
----------------------

======================== ========================= =========================
Item                     Sign-off run 2            Sign-off run 3
                         (Routing run 4)           (Routing run 10)
======================== ========================= =========================
IR drop, VDD / VSS       9.73% / 7.93%             2.76% / 2.46%
power                    216.6 mW                  220.3 mW
DRC                      125 markers in 3 classes  none beyond a stock
                         beyond a stock block's    block's
LVS                      13 groups of shorts       12 shorts
routing                  325 markers in 12 rules   25 markers in 9 rules
port buffers             59 ports without          none
setup at SS, func        +1.5 ps                   -34.6 ps
hold at FF               +3.4 ps                   +9.2 ps
======================== ========================= =========================

The static drop is now within 3% on both rails, at cells west of FIFO 0
(19.3 mV on VDD at x 87.0, y 15.9 um); the FIFO grid took it from the FIFO
macros. The DRC deck ran 258 rules on 96 of the die's 480 windows and found
markers only in the 16 rules that stock blocks break too, so the DRC row
goes from the pending list; the check failed only on that row. Every port
now has its buffer.

Timing
------

Worst slack by sign-off's own extraction and derates:

===== ====== ============ ===========
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ===========
func  SS     -34.6        +23.5
func  TT     +10.4        +15.2
func  FF     +31.0        +9.2
shift SS     +4,391.4     +23.5
shift TT     +4,480.1     +15.2
shift FF     +4,531.1     +9.2
===== ====== ============ ===========

Setup at SS misses on 29 of 40,911 endpoints, by -319.9 ps in all, on the
buffer's read from bank 3 at the east end to the output stage's registers at
FIFO 0 (``rd_out[109]`` to ``c6_data[109]``); the record of Routing runs 9 to
11 gives the cause. The slack check also failed on the pending row's key,
which named the flow's item (``setup/func/SS/lclk``) and not sign-off's
(``setup/func/SS``); the row now covers both. Hold is met everywhere, by
+9.2 ps at FF, just short of the flow's 10 ps margin. Port skew is within
its limits on every clock (lclk 9.0 ps against 32).

Routing and LVS
---------------

All 25 markers and all 12 shorts lie in two spots at the west end of the FIFO
row: the channel under FIFO 0 (x 94.3 to 94.4 um, y 3 to 6) and its
north-west corner (x 88.9 to 89.2, y 37.8 to 42.5). No net is open and none
runs above M7. The link memory's pins, where Sign-off run 2 found most of its
markers and shorts, have none.

Not checked
-----------

The DRC deck ran on 96 windows of 480, as in every run. The memory macros are
traced to their pins only, since the kit ships no layout for them, and every
figure through them rests on typical-only views.

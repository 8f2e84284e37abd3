Routing run 22
==============

This is release 1.2's layout for sign-off: Routing run 20's final route with
one more stage, ``route_margin`` (flow of commit 0007bfb, at 8 threads). The
stage repairs setup on the routed database with a margin of 10 ps, routes
the changed nets, and checks the wires; fill, extraction and the GDS follow
as before. Every stage up to the final route is Routing run 20's, unchanged:
the netlist is the same byte for byte (see RTL below), so make found those
stages up to date.

.. image:: route-22.png
   :width: 640

Why a margin
------------

Correlation run 2 read Routing run 20's final database in the flow's timing
session with the flow's parasitics and with sign-off's. Sign-off's gave most
setup endpoints at SS more slack (median +8.3 ps), but 817 of 7,189 lost
some, up to 7.4 ps, and the release decision ``c4_pred_pending``, +1.3 ps in
the flow, lost 5.9 ps and missed sign-off by 4.2 ps (Sign-off run 8). The
routed stages had repaired with a setup margin of 0. In the flow's timing 378
endpoints had under 10 ps at SS, and 181 under 8 ps. A margin of 10 ps
covers the largest loss that Correlation run 2 found, with 2.6 ps to spare.
The margin is the stage's own, so that the earlier stages, and Routing run
20's databases, stay as they are.

Result
------

======================================== ================= ==================
Figure (flow's timing, extracted)        Routing run 20    Routing run 22
======================================== ================= ==================
setup at SS, func                        -0.1 ps           +4.0 ps
setup at TT / FF, func                   +36.1 / +47.5 ps  +39.4 / +49.7 ps
hold, worst over corners and modes       +10.3 ps at FF    +10.3 ps at FF
router violations, final check           0                 0
antenna violations, unrouted nets        0, 0              0, 0
lclk at SS, min / mean / max, spread     315.2 / 332.0 /   315.2 / 332.0 /
                                         356.3, 41.0 ps    356.3, 41.0 ps
nclk spread at SS                        18.9 ps           18.9 ps
standard cells                           15,989.8 um2      15,993.2 um2
hold cells                               9,787, 4.86%      9,787, 4.86%
SLVT share                               22.64%            22.67%
======================================== ================= ==================

The stage took 985 s at 8 threads. Its first round of repair found 380
endpoints under the margin at SS and repaired them: it resized 240 cells
(127 up, 46 down, 67 to another threshold flavour), swapped pins on 63,
inserted 8 buffers and 1 hold buffer, and took the worst slack from -0.07 to
+9.1 ps before routing. Each round routes the changed nets within the
router's time limit and extracts again; the later rounds inserted 50 more
buffers and resized 84 cells, as the log counts them, and the last, round
9, was taken back for the violations it left. The check after the repair found no violation, so
the stage's closing route had nothing to route. Setup at SS ended at +4.0
ps in the flow, short of the 10 ps that the repair aimed at: the routing of
each round gave back part of what the round had gained. The router warned
that 7 nets miss the M5 to M7 range that the repair and final route stages
set on late macro nets (first ``u_core._11826_``); their timing is in the
figures above, and they were not looked at one by one.

Sign-off's slack check on this database (Sign-off run 9, slack, electrical
and rtl only) read +1.0 ps of setup at SS and +8.8 ps of hold, against the
flow's +4.0 and +10.3 ps.

RTL
---

Commit 7e50f2f declares the slot table's ``tag_q``, ``hash_q`` and
``pred_q`` and the walk queue's ``queue_q`` packed, so that sign-off's RTL
reader reads them as registers (Sign-off run 8 stopped with an error on
them). Synthesis then names each bit by its place in the whole vector, and
``scripts/register_rows.py`` names it by row and bit again. ``make synth``
at that commit wrote a netlist equal byte for byte to Routing run 20's
(``cmp`` on the two files), so the layout stands.

Not checked
-----------

The 7 nets that miss their layer range were not read. The stage was run
on the database of Routing run 20 only; a rebuild from nothing (CI) runs
every stage and may reach another route, since the router's rounds stop on
wall-time limits.

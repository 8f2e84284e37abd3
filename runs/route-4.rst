Routing run 4: the first pass to GDS
====================================

This run took rob from the synthesized netlist to GDS with the flow of
commit 0e75e23, which has the floorplan that Routing run 3 settled on (the
pending and C3 match vectors out of the release cluster), a new repair stage
on the routed database, and scan chains whose clock blocks never end on a
first synchronizer stage. The RTL is the frozen one of commit 083db9e
(82,520 cells, 18,997 registers, 188 slots). Every stage ran at 8 threads
with ``make route finish gds``. Sign-off runs 1 and 2 ran on this
database. The flow of commit 6dc9238 places the design into the same DEF
to the byte, and its constraints only drop two exceptions that matched no
path, so we take the later stages to be the same too. They were not run
again on that commit.

A first pass with the flow of bf51739, whose chains still let
``u_reset_ctrl.u_request_sync.meta`` feed a lockup latch, ended with 365
router violations, setup at -1.8 ps and hold at +10.9 ps. The sign-off
crossing check failed on that latch, so the chains were stitched again and
every stage after the first global placement ran anew. The new chain order
moves the placement enough that the two passes differ by tens of ps at
global route, as the table of Routing run 2 already showed for single runs.

============================ ========== ================================
Stage                        Wall time  Result
============================ ========== ================================
floorplan to placement       49 s       placed lclk +16.3 ps, nclk +24.3 ps (ideal clocks)
clock trees and repair       429 s      setup -7.0 ps, hold +2.9 ps
global route and repair      179 s      setup -59.2 ps, hold +1.5 ps, no overflow
detailed route               189 s      916 violations
repair stage                 330 s      347 violations, setup +0.5 ps, hold +3.7 ps
fill, database, extraction   43 s       setup +0.5 ps, hold +3.7 ps
GDS                          97 s       merged with the cells' layouts
============================ ========== ================================

Setup is the worst slack at SS over lclk and nclk in the functional mode,
hold the worst over SS, TT and FF in both modes. Up to global route the wires
are estimated. From the repair stage on they are extracted, but the route has
violations, so extraction goes on past the shorts and opens they make and
these slacks are estimates.

Repair stage
------------

The stage reads the detailed route and first lets the router go on round
its violations with a time limit of 900 s. The router gave up after a minute
with the link memory's violations left (Routing run 3 gives their cause).
Timing repair on extracted parasitics then ran in rounds, each routed and
extracted again, and kept all three that it made. Setup went from -38.3 ps
after the first round to -14.6 ps after the second and +0.5 ps after the
third, with hold at +3.8 to +3.7 ps throughout.

Hold at FF stays at +3.7 ps, short of the flow's 10 ps margin, which the
repair did not reach. The final check of the wires counts 347 violations,
303 of them on the link memory's west edge, 38 at the edges of the other
macros and 6 elsewhere (the detailed route had 916, 294 of them at the link
memory). There is no antenna violation (the kit states no antenna rules)
and no unrouted net::

    violations 347
    antenna 0
    unrouted 0

Timing
------

Final slack after fill, on the extracted (estimated) parasitics::

    scene           setup_wns    setup_tns   hold_wns     hold_tns
    func_slow             0.5          0.0       17.5          0.0
    func_typical         37.7          0.0       10.4          0.0
    func_fast            52.7          0.0        3.7          0.0
    shift_slow         4390.0          0.0       17.5          0.0
    shift_typical      4487.2          0.0       10.4          0.0
    shift_fast         4539.5          0.0        3.7          0.0

The worst setup path runs from the release candidate (``cand_low_q[0]``)
into the link memory's read address, at +0.5 ps. The release decision is
next at +1.0 ps. Its worst path at each stage, from the flow's release
report:

=========================== ================================================ ==========
Stage                       Path                                             Slack (ps)
=========================== ================================================ ==========
placement                   ``c3_match[46]`` to ``c4_pred_pending``          +24.2
clock trees                 ``pred_q[68][6]`` to ``c4_pred_pending``         +19.8
global route, first         ``c3_match[80]`` to ``c4_pred_pending``          -18.6
global route, repaired      ``c3_match[92]`` to ``c4_pred_pending``          -23.7
repair stage and final      ``c3_match[60]`` to ``c4_pred_pending``          +1.1
=========================== ================================================ ==========

Clock trees
-----------

Register clock pins at SS, midpoint of early and late arrival, clock gates
and macros left out:

===== ========== =============== =============== ===============
Clock Registers  Clock tree      Global route    Final
===== ========== =============== =============== ===============
lclk  15,958     311.1 / 44.7    342.9 / 60.3    306.6 / 45.0
nclk  2,665      246.2 / 5.6     254.4 / 10.9    241.6 / 11.8
rclk  392        208.4 / 3.8     206.3 / 4.0     195.5 / 2.2
===== ========== =============== =============== ===============

Each entry is the mean insertion and the spread in ps. The latest lclk
register is at 333.9 ps and the latest macro clock pin (buffer bank 3, low
half) 27.4 ps after the lclk mean. On the global routes the lclk spread
reached 60.3 ps, over the specification's 60 ps, and the repair stage
brought it back to 45.0 ps on extracted wires.

Cells
-----

================= ========= ========= ==========
Stage             Cells     Hold      SLVT
================= ========= ========= ==========
clock trees       104,838   2.84%     17.33%
global route      106,421   3.63%     20.22%
final             106,474   3.64%     20.25%
================= ========= ========= ==========

Hold is the hold buffers' area as a share of the standard-cell area (552.0
of 15,160.7 um2 at the end), SLVT the share of standard cells.

Congestion
----------

The global route after repair has no overflowed gcell edge, none in the
four buffer row pin channels with 5 um around them::

    overflowed gcell edges: 0
    buffer channel x 35.41 to 46.06, y 50.16 to 97.06, with 5 um around: 0 horizontal, 0 vertical
    buffer channel x 112.58 to 123.23, y 50.16 to 97.06, with 5 um around: 0 horizontal, 0 vertical
    buffer channel x 189.74 to 200.39, y 50.16 to 97.06, with 5 um around: 0 horizontal, 0 vertical
    buffer channel x 266.91 to 277.56, y 50.16 to 97.06, with 5 um around: 0 horizontal, 0 vertical

The router's densest spot is 143% near (103.7, 47.9) um, below the
south-west corner of buffer bank 1, with 11,199 tracks over 115%. The
detailed route left most of its macro-free violations there, and the repair
stage cleared them.

Pictures
--------

The routed layout, and the placement with the units in color (tracker
green, slot table yellow, dependency check cyan, release engine magenta,
output stage and FIFO red, descriptor crossing and output queue dark green,
ring node and counters dark magenta):

.. image:: route-4.png

.. image:: route-4-placed.png

What is left
------------

- 347 router violations, 303 of them at the link memory's pins, which no
  route can mend (Routing run 3).
- Setup at SS meets by 0.5 ps and hold at FF by 3.7 ps on parasitics that
  are estimates while the route has shorts. Sign-off's own extraction and
  derates judge them in Sign-off run 2.
- The GDS has no layout inside the memory macros, which the kit ships as
  abstracts.

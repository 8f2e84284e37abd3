Routing run 24
==============

Release 1.3's second layout, the RTL of commit f2740ce, at 8 threads on the
present machine, with the trials that went before it. Routing run 23 B
missed setup at SS by 121.0 ps at sign-off on the far reads of the buffer
banks, and its lclk tree reached its latest register at 391.2 ps against the
specification's 380 ps. This record tries both: where the lclk multiplexer
stands, the order of the margin stage, a repeater ECO after it, and two
floorplans with more room in the strip under the buffer row. None closed
either target. Run 24 itself is the flow of commit a45e7d9, Routing run
23's flow with the repeater ECO stage after the margin stage.

Why the last setup misses came back
-----------------------------------

Routing run 23 B's margin stage ended its repair at -33.1 ps in the flow's
timing, and the finish stage's extraction then read -135.4 ps. The margin
stage's three attempts on the nets of the last router violations, after its
repair, routed three of the buffer's read nets again much longer (routed
length of the net, read from the databases of run B):

========================== ============ ============= ==================
Net (macro read pin)       final route  margin stage  path at finish
========================== ============ ============= ==================
``u_core._12545_`` bank 2  200.5 um     281.0 um      -135.4 ps
``u_core._11934_`` bank 0  192.2 um     293.1 um      -105.9 ps
``u_core._13328_`` bank 3  198.6 um     294.8 um      -62.1 ps
========================== ============ ============= ==================

None of the three was among the nets that the attempts named; the router
routed them again as neighbours. The next paths, from -29.1 ps down, are
the same far reads as before the attempts (``c6_data[491]`` from bank 0,
295.6 um of wire after the repair stage already), the tracker's broadcast of
``a1_tag`` (-23.6 ps) and ``room_q`` in the output stage (-23.2 ps).

Trials
------

The lclk multiplexer (the tree)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run B the placer put ``u_lclk_mux`` at (150.8, 117.7) um, 178 um from the
lclk pin on the south edge, in RVT, and the tree builder spent four buffers
and 105 ps on the way there. Each try fixed the multiplexer before placement
(a working tree) and was judged at the tree stage, lclk at SS with the
placement's wires, min / mean / max:

============================================ ========================= ===============
Placement                                    lclk (ps)                 Tree stage
============================================ ========================= ===============
run 23 (placer's choice)                     335.7 / 346.2 / 380.9     setup +4.0 ps
multiplexers fixed at their pins             325.0 / 336.8 / 366.7     legalization
                                                                       12 sites short
the same, release cluster box at density 0.4 368.0 / 377.8 / 412.3     ran on
lclk multiplexer in SLVT nearest the core's  332.7 / 348.9 / 376.2     setup +0.5 ps,
centre (156.4, 48.9) um, cluster at 0.4                                hold cells 3.62%
============================================ ========================= ===============

From a corner the trunk crosses half the core, and the tree's length moved
by 45 ps between two placements that differed only in the release cluster's
box. The centre placement was taken on: global routes -71.7 ps (TNS
-1,519.7 ps, run 23: -63.0 ps), and detailed routing stopped after 5 min 19 s
at 17,501 violations, nearly all in the strip (y 40 to 60 um), since the
count fell too slowly. None of the three was kept; the tree's miss stays.

The release cluster's box
~~~~~~~~~~~~~~~~~~~~~~~~~

Two new placements (the multiplexers at their pins, and the M6 trial below)
stopped at the tree stage's legalization, 12 and 7 sites short: the box is
sized at a density of 0.5 from the synthesized netlist (65 cells, 19.0 um2)
and its registers grow with the repairs (121 cells, 29.0 um2, against the
37.9 um2 box less its taps). A density of 0.4 served in the three
placements that used it. The committed flow keeps 0.5, since run 24 keeps
Routing run 23's placement, whose 115 cells fit.

The margin stage's order
~~~~~~~~~~~~~~~~~~~~~~~~

The margin stage with its attempts on the violations first and the repair
after them, on run B's final route (4 threads): the attempts routed 38, 90
and 68 nets again, setup at SS went to -145.8 ps before the repair, and
every repair round was taken back for adding violations. It ended at
-145.8 ps (TNS -1,036.3 ps) with 50 violations: worse than run B, and not
taken up.

The repeater ECO
~~~~~~~~~~~~~~~~

``flow/route_repeaters.tcl`` on run B's margin database (3 threads), one
repeater (BUFx6f, LVT) on each long read net of a macro on a late path,
halfway to the path's load at the load's height:

==================================== ========= ============= ========== ==========
Selection                            Repeaters Setup at SS   Router     Result
==================================== ========= ============= ========== ==========
slack under +10 ps, 120 um or more   59        -46.2 ps,     8,160      taken back
                                               TNS -603.5
slack under 0, 150 um or more, worst 24        -36.3 ps,     4,704      taken back
24                                             TNS -355.1
==================================== ========= ============= ========== ==========

The timing gain is there, but each repeater lands in the strip among
finished wires, and the router's count fell too slowly to close ("more room
at the places above"). The stage stays in the flow, since it takes itself
back whole where it does not gain.

Room in the strip
~~~~~~~~~~~~~~~~~

Two floorplans, judged at global and detailed routing (working trees, with
the cluster box at 0.4):

================================== ===================== ========================== =================
Floorplan                          lclk at the global    global routes               detailed route
                                   route (ps)
================================== ===================== ========================== =================
no M6 in the strip (y 36.1 to      385.6 / 409.6 /       -315.9 ps,                  stopped
50.3 um) across the core           501.1, spread 115.5   TNS -54,912.8 ps
south band 51 um, not 48 (strip    363.4 / 386.4 /       -128.7 ps,                  60 violations
17.7 um tall, north band 40.4 um)  445.3, spread 81.9    TNS -1,896.8 ps             after 19 rounds
================================== ===================== ========================== =================

Without M6 the clock trees lost their layer and the strip's reads their
shortest wires. The taller strip routes much more easily (detailed
routing fell below 200 violations in its sixth round, against 3,283 in
run 24) but gives the north band 3 um less: the tracker's broadcast of
``a1_tag`` set the worst path on the global routes and the tree came out
longer. Its repair stage reached -33.6 ps (TNS -807.8 ps) with 48
violations and its closing route 76; it was stopped there to leave the
machine to run 24.

Run 24
------

.. image:: route-24.png
   :width: 640

Run 24 ran the committed flow of a45e7d9 from nothing. Its placement, tree
and global routes are Routing run 23's to the tenth of a picosecond (lclk
335.6 / 346.3 / 380.6 ps after the tree, global routes -63.0 ps, TNS
-581.2 ps), and its detailed route ended, like run 23's, at 116 violations
(1,956 s). From there the router's wall-time limits decide, and two trials
shared the machine until 11:20:

=================== ======= =====================================================
Stage               Took    Result
=================== ======= =====================================================
repair stage        1,579 s setup -11.9 ps (TNS -132.1 ps), 79 violations
closing route       1,919 s attempts on 109, 92 and 56 nets: 731 violations
final route         1,143 s attempts on 90, 573 and 2,349 nets: 6,070
margin stage        1,278 s attempts on 2,944, 2,792 and 3,732 nets: 11,065
repeater ECO        579 s   24 repeaters: setup -260.6 to -91.6 ps on the
                            faulty route, 8,175 violations: kept
fill, extraction    36 s    estimate (8,175 violations): setup at SS -91.6 ps,
                            TT -42.5 ps, FF -26.7 ps; hold +6.0 ps at FF
=================== ======= =====================================================

The attempts on the nets of the violations in the closing, final and margin
stages did not converge: each routed more nets again than the one before.
Run 24 is no sign-off candidate, and no sign-off ran on it. Its other
figures: lclk at SS 347.5 / 361.4 / 392.6 ps, nclk spread 23.7 ps, standard
cells 15,771.0 um2, hold cells 6,619 (3.45%), SLVT 19.33%. Routing run 23 B
stays the best layout of release 1.3 (Sign-off run 12: -121.0 ps at SS).

Not checked
-----------

The trials ran in working trees on top of commit 68e75c2 and were stopped
where the tables say; none reached the GDS. Two of them shared the machine
with run 24, so that the router's wall-time limits fell on fewer cores than
alone. The routability of a floorplan between the two that were tried (a
south band of 49 or 50 um) was not tried.

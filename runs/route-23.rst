Routing run 23
==============

This is the first layout of release 1.3, the RTL of commit f2740ce with four
repairs (README, Status), at 8 threads on the present machine. It does not
close: the far reads from the buffer banks to the output stage miss setup at
SS by about 33 ps after every routed stage, and the routes in the strip under
the buffer row come clean only in some runs of the same flow. The layout that
reached the GDS (B below) has no router violation and misses setup at SS by
135.4 ps on the full extraction of the finish stage.

.. image:: route-23.png
   :width: 640

The machine
-----------

The flow of the last release commit, 66c0ba5, on its own RTL, gave on this
machine the tree of Clock tree run 7 to the tenth of a picosecond (lclk
323.8 / 337.0 / 371.3 ps) and global routes at -54.8 ps, TNS -7,253.1 ps,
Routing run 20's figures. The differences below therefore come from the
netlist, not the machine.

=================================== ================= ====================
Figure                              66c0ba5 (1.2 RTL) f2740ce (1.3 RTL)
=================================== ================= ====================
synthesized cells                   not counted       84,750
placed setup at SS, lclk (ideal)    -296.4 ps         -299.7 ps
lclk after the tree, min/mean/max   323.8 / 337.0 /   335.7 / 346.2 /
                                    371.3 ps          380.9 ps
setup at SS after the tree stage    met               +4.0 ps
global routes, first                -352.6 ps         -256.6 ps
global routes, after the repair     -54.8 ps,         -216.1 ps,
                                    TNS -7,253.1 ps   TNS -25,443.6 ps
=================================== ================= ====================

The repairs of release 1.3 sit in the nclk side and in small lclk pieces,
but the placement moved as a whole. Its tree came out 10 ps longer, and on
the first global route the reads of the buffer banks to the output stage's
merge gates stood 270 ps short at SS on M2 to M4. The global-route repair
spent its first sizing step on them (-170 to -209 ps), kept a buffering step
that swapped 2,144 buffers for 2,974, judged the target out of reach and
stopped at -216.1 ps.

Global routes
-------------

Every change was judged at global routing (each try about 2.5 minutes):

=============================================== ======== ========= ========
Try                                             WNS (ps) TNS (ps)  Kept
=============================================== ======== ========= ========
flow of 66c0ba5                                 -216.1   -25,443.6 no
repair without buffering (``-skip_buffering``)  -157.5   -10,975.4 no
the 85 late macro nets on M5 to M7 for the      -63.0    -580.8    yes,
repair and through detailed routing                                 then
                                                                    changed
the same nets on M5 to M7 for the repair only   -63.0    -581.2    yes
=============================================== ======== ========= ========

The late macro nets are the nets that a macro output drives on a path that
misses setup at SS, as the repair stage after detailed routing picks them.
With the range kept through detailed routing, the detailed route stopped
after six rounds and 357 s with 4,642 violations, 1,597 of them on M6 and
most in the strip under the buffer row (x 90 to 190 um, y 40 to 60 um); the
repair stage's route rested at 1,094 violations and repaired no timing. A
time limit on the detailed route (a working tree beside it) stopped at the
same 4,642. So the range now stands only during the global-route repair
(commit e3193cb): the repair sizes and buffers against those wires, and the
range is then taken off the 85 nets and global routing routes them again,
which left setup where it was.

Routed stages
-------------

=================== ======= ===================================================
Stage               Took    Result
=================== ======= ===================================================
detailed route      1,566 s 116 violations
repair stage        1,188 s 48 late macro nets routed again on M5 to M7
                            (13,882 violations, back to 30); timing rounds
                            from -45.5 to -33.0 ps, TNS -377.6 ps; 8
                            violations left
closing route       578 s   16 violations and 9 unrouted nets after three
                            attempts
final route         722 s   B: 28 violations, no unrouted net; setup -33.0 ps
                            (C: 1,048 s, 16 violations, 9 unrouted nets)
margin stage        about   B: repair rounds kept at -33.1 ps, then three
                    47 min  attempts on the nets of 22, 73 and 2
                            violations: 0 violations, 0 unrouted nets
                            (C: stopped in its third attempt)
fill, extraction    45 s    B: route clean; setup at SS -135.4 ps (TNS
                            -777.0 ps), TT -68.5 ps, FF -36.5 ps; hold
                            +10.7 ps at FF
GDS                 94 s    B
=================== ======= ===================================================

The final route of the flow as it stood routed 20 late macro nets again on M5
to M7 (5,819 violations), and its attempts then routed 733 and 1,519 nets
again and reached 45,954 violations before it was stopped. From commit
0563e5d the final route goes on from the closing route's wires. The router's
results vary from run to run at the same thread count, since its rounds
stop on wall-time limits and two layouts shared the machine: a working tree
with the same flow (it set the late-net list empty instead of leaving the
lift out) ended its final route with 28 violations and no unrouted net,
while the committed flow ended with 16 violations and 9 unrouted nets.

B's final figures, in the flow's timing on the finish stage's extraction:

======================================== ====================
Figure                                   Routing run 23 B
======================================== ====================
setup at SS / TT / FF, func              -135.4 / -68.5 /
                                         -36.5 ps
setup TNS at SS, func                    -777.0 ps
hold, worst over corners and modes       +10.7 ps at FF
router violations, antenna, unrouted     0, 0, 0
lclk at SS, min / mean / max, spread     334.4 / 350.3 /
                                         391.2, 56.8 ps
nclk at SS, spread                       25.0 ps
standard cells                           15,765.9 um2
hold cells                               6,620, 3.46%
SLVT share                               19.33%
======================================== ====================

The margin stage's own last figure was -33.1 ps. Its three attempts routed
the nets of the violations again after its last repair round, and the full
extraction of the finish stage then read -135.4 ps on bank 2's read
``rd_out[35]`` (64.7 fF, 348 ps into an LVT ``AO332x1`` of the merge). No
stage repairs timing after those attempts. The lclk tree's latest register
stands at 391.2 ps, over the specification's 380 ps.

The worst path after the repair stage:

.. code-block:: text

   369.2 ^ u_core.u_buffer.g_bank[0].u_ram.u_high/clk (fakeram7_64x256)
   609.0 v u_core.u_buffer.g_bank[0].u_ram.u_high/rd_out[235]      72.0 fF
   894.4 v u_core.u_output_stage._2086_/Y (AO222x2_ASAP7_75t_SL)   285.3 ps
   990.7 v u_core.u_output_stage.c6_data[491]$_DFFE_PP_/D
   -33.0   slack (VIOLATED)

The merge gate of bit 491 stands at x 193 um, beside the FIFO macro that
takes the bit, and bank 0's read pins at x 43 um: the macro's output drives
150 um of wire unbuffered. Every bank's 512 read bits cross the strip to the
FIFO macro of their bit, as in release 1.2, where the same paths closed by
4 ps. What would close them is room or a repeater stage in the strip, a
floorplan matter that this run did not try.

Not checked
-----------

B was built in a working tree of commit 0563e5d whose final route set the
list of late macro nets empty, where the commit leaves the lift out; the two
do the same. The committed flow's own run (C) did not reach the GDS. The
whole sign-off was not run on B; Sign-off run 12 ran the checks other than
DRC, LVS and the bench group on it (record Sign-off runs 11 and 12), and the
project's own checks of its final database are listed there.

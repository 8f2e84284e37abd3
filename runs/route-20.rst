Routing run 20
==============

This is release 1.2's layout for sign-off: the RTL of 59a1957 with the flow
of commit 8c5dd0b, at 8 threads (commit 66df2ed changes a comment of the
router hooks only). Placement and the clock trees are those of Routing run
18, rebuilt by the same stages: the tree stage and global routing gave the
same figures to the tenth of a picosecond. What is new is after detailed
routing: the repair stage routes the late read nets of the memory macros
again on M5 to M7 before it repairs timing, a closing route takes the nets of
the repair stage's last violations off their wires and routes them again,
and a final route gives late macro nets M5 to M7 once more and checks the
wires (Routing runs 19 and 21 give the reasons).

.. image:: route-20.png
   :width: 640

======================================== ================= ==================
Figure                                   Routing run 18    Routing run 20
======================================== ================= ==================
setup at SS, func (flow, extracted)      -94.5 ps          -0.1 ps
setup TNS at SS, func                    -910.6 ps         -0.1 ps
setup at TT / FF, func                   -61.9 / -41.1 ps  +36.1 / +47.5 ps
hold, worst over corners and modes       +10.3 ps at FF    +10.3 ps at FF
router violations, final check           0                 0
lclk at SS, min / mean / max             315.5 / - / 356.3 315.2 / 332.0 /
                                                           356.3 ps
lclk spread at SS                        40.9 ps           41.0 ps
nclk spread at SS                        18.2 ps           18.9 ps
standard cells                           15,988.8 um2      15,989.8 um2
hold cells                               9,786, 4.86%      9,787, 4.86%
SLVT share                               22.6%             22.64%
======================================== ================= ==================

The routed stages, with their wall times:

=================== ======= =================================================
Stage               Took    Result
=================== ======= =================================================
global route        296 s   setup -54.8 ps at SS after repair, no overflow
detailed route      1,865 s 1 violation
repair stage        1,240 s 32 late macro nets routed again on M5-M7; the
                            router's repair from -24.3 ps to +1.4 ps in two
                            rounds (hold +10.3 ps); its check found 6 shorts
                            on M6, five of them at x 189 um, y 50 to 53 um
closing route       1,384 s the 12 nets of the shorts, then 4, routed again:
                            0 violations; a bank 3 read net moved round them
                            (``g_bank[3].u_ram.u_low/rd_out[75]``, 75.3 fF,
                            363 ps of wire) took setup to -94.6 ps
final route         237 s   that 1 net routed again on M5-M7: 0 violations
fill, extraction    64 s    route clean, setup -0.1 ps at SS
GDS                 136 s
=================== ======= =================================================

The one path left short by 0.1 ps runs from the bank select
``u_core.u_depcheck.c5_bank[0]`` to ``u_core.u_output_stage.c6_data[294]``.
Sign-off read +10.4 ps where the flow read +1.5 ps on release 1.0's layout
(Correlation run 1); whether it passes here is sign-off's to judge
(Sign-off run 7).

The final netlist is proved equal to the RTL with the 520 spare cells taken
out (``make equiv-routed``, 27 s). The project's own checks ran on the final
database (``make -k checks``); their results are in the sign-off record.

Not checked
-----------

The repair and closing stages ran up against the router's wall-time limits
(900 s for a stage's first route call, 1,200 s for the repair's rounds), and
where such a limit falls depends on the machine's speed and load, not only on
the thread count. A rebuild on another machine or beside other work, such as
CI's, may therefore reach a different route and slack from the same commit;
this run was made with a second layout run beside it for its first 40
minutes. The closing route
stage's first try, going on from the repair stage's wires alone, left 2 of
the 6 shorts after 900 s; that try is not in the committed flow.

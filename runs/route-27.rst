Routing run 27
==============

Release 1.3 on a die sized again for its netlist: the whole flow from the
RTL of commit 37ce010 to the GDS, at 8 threads, in an empty build folder.
The die is 315.522 x 143.640 um (45,321.6 um2) against release 1.2's
313.416 x 142.560 um, so the synthesized netlist (84,541 cells and macros,
26,835.1 um2) fills 61.89% of the core at the start instead of 62.80%. The
final layout is form B below: the flow of commit e27f92f, whose stage
scripts commit 8fe0d8d restores on main. Its stages up to the grid stage
are those of the first route of the new floorplan (commit 0d5f9d9, form
A), whose scripts e27f92f keeps, and the skew stage and those after it ran
at e27f92f on those databases.

.. image:: route-27.png
   :width: 640

First route: a late bank pair
-----------------------------

The flow of commit 0d5f9d9 ran from synthesis to the GDS in 66 minutes and
ended with setup at SS +1.5 ps in its own timing, hold +10.3 ps and no
router violation (run A below). Its lclk tree, however, spread 76.3 ps at SS
(314.9 to 391.2 ps) against the specification's 60 ps, and its latest pin,
bank 3's memory clock at 391.5 ps, was past the 380 ps insertion limit. The
tree builder had hung bank 3's clock gate on a leaf at the end of the tree
and clocked the pair 34 ps over the register mean already at the tree
stage (377.5 ps at SS, estimated), 48 ps over it once routed:

.. code-block:: text

   268.2 ^ clkbuf_leaf_2__04461_/Y (BUFx16f_ASAP7_75t_SL)
   310.7 ^ clkbuf_leaf_30__04461_/Y (BUFx6f_ASAP7_75t_SL)
   361.8 ^ u_core.u_buffer.g_bank[3].u_ram.u_gate.gate/GCLK (ICGx2_ASAP7_75t_SL)
   411.4 ^ clkbuf_leaf_0_u_core_u_buffer_g_bank_3__u_ram__0001_/Y (BUFx24_ASAP7_75t_SL)
   421.3 ^ u_core.u_buffer.g_bank[3].u_ram.u_high/clk (fakeram7_64x256)

The skew stage did not see it as a fault, since it took its window from the
latest arrival with the memories in it, which was bank 3 itself. Bank 3's
writes had only 17.7 ps to spare at that clock, through three hold buffers
(176 ps) on each address bit that the late clock had called for.

Three forms of a repair on the routed database, each run as the skew stage
and the stages after it on run A's databases:

=================================== =============== =============== ========= =========
Form                                lclk at SS      spread          setup SS  hold
=================================== =============== =============== ========= =========
A: none (commit 0d5f9d9)            314.9 to 391.2  76.3 ps         +1.5 ps   +10.3 ps
B: bank 3 one buffer up, 23.3 ps    311.3 to 374.4  63.0 ps         +4.0 ps   +10.0 ps
(commit e27f92f)
C: bank 3 two buffers up, 72.7 ps,  311.3 to 371.9  60.6 ps         -137.9 ps stopped
its 859 hold buffers removed                        (before the     (before
(commit f2237b0)                                    closing ECO)    the ECO)
=================================== =============== =============== ========= =========

In B the new wire from the upper tree net gave bank 3 6 ps more than the
stage had predicted (374.4 ps), and the stage's own moves of launch
registers took ``a1_tag[6]`` down to 311.3 ps, so the spread stayed over the
limit. In C the gate on a trunk net of the tree made the registers under
that net later (up to 371.9 ps), and a far read of bank 0 fell to
-137.9 ps; the stage was stopped before its closing ECO. B is the final layout.

A fourth form, D (commit b759f22), moved the gate in the tree stage, right
after the tree was built and before the tree stage's repair, so that the
repair would time the bank's writes and hold buffers against the new
clock. It ran from the tree stage on:

.. code-block:: text

   late memories: u_core.u_buffer.g_bank\[3\].u_ram.u_gate.gate clocks its memories at 377.5 ps, the latest register at 375.5 ps
   late memories: u_core.u_buffer.g_bank\[3\].u_ram.u_gate.gate moves from clknet_leaf_30__04461_ to clknet_leaf_2__04461_, 22.6 ps earlier

Global routes reached -45.4 ps (A: -72.5 ps) and the repair stage -19.1 ps
(A: -36.5 ps), with the lclk tree at 314.7 to 371.4 ps (56.7 ps). But the
detailed route of the repair stage kept 28 violations, shorts on M6 and M2
to M4 at the pin edges of banks 1 to 3 (x 113.4, 124.1, 137.5, 191.1 and
268.8 um), which every attempt of the closing, final and margin stages made
worse (to 92 and 74), and the grid and skew stages left 36 and 33. The run
was stopped there, and commit 8fe0d8d returned the flow to form B.

Stages of form B
----------------

=================== ======= ==================================================
Stage               Took    Result
=================== ======= ==================================================
synthesis           about   84,541 cells and macros, 26,835.1 um2
                    1 min
floorplan to place  32 s    starting utilization 61.89%; placed setup on lclk
                            with ideal clocks -221.9 ps
tree                126 s   setup at SS -43.2 ps, hold +7.1 ps at FF
global route        103 s   -72.5 ps; 92 late macro nets, 90 lifted to M5 to
                            M7; no overflow
detailed route      506 s   52,671 violations in the first pass, 1 at the end
repair stage        903 s   -36.5 ps; 94 late macro nets routed again
closing, final      120 s   0 violations
margin stage        353 s   -36.1 ps, 0 violations
repeater ECO        302 s   24 repeaters: -72.9 ps, so taken back
grid stage          126 s   M7 straps at x 78.5 to 79.7 um; 21 violations,
                            attempt 1: 21 to 0
skew stage          172 s   bank 3 one buffer up, 23.3 ps; 11 launch
                            registers 25 to 31 ps earlier; 15 capture clock
                            buffers; -36.1 to -22.5 ps (TNS -114.6 ps);
                            0 violations
closing ECO         524 s   rounds 1 to 9 of the routed repair, 6 kept:
                            +4.0 ps, hold +10.1 ps, 0 violations
fill, extraction    53 s
GDS                 85 s
=================== ======= ==================================================

Up to the grid stage the times are those of form A's run; from floorplan to
GDS form A took 65 minutes.

Figures
-------

In the flow's timing on the finish stage's extraction:

=========================================== ============== ==============
Figure                                      Form A         Form B
=========================================== ============== ==============
setup at SS / TT / FF, func (ps)            +1.5 / +64.8 / +4.0 / +63.9 /
                                            +93.0          +85.6
hold, worst, func FF / shift FF (ps)        +10.3 / +10.3  +10.5 / +10.0
lclk at SS, min to max, spread (ps)         314.9 to       311.3 to
                                            391.2, 76.3    374.4, 63.0
nclk at SS, spread                          20.0 ps        20.0 ps
standard cells, area                        113,342,       113,174,
                                            16,059.3 um2   16,032.9 um2
hold buffers                                9,503, 4.81%   9,557, 4.84%
SLVT share of the standard cells            18.35%         18.20%
router violations, antenna, unrouted        0, 0, 0        0, 0, 0
=========================================== ============== ==============

The lclk tree of form B still spreads 63.0 ps against the specification's
60 ps: bank 3 at 374.4 ps, under the 380 ps insertion limit, and
``a1_tag[6]`` at 311.3 ps, which the skew stage clocked 27 ps earlier for
the tag search (``signoff/pending``, ``clock-tree``).

Sign-off
--------

Sign-off run 16 judged form B's final database and ended SIGNOFF PASS
with 28 checks passing: setup at SS +4.9 ps, hold +7.0 ps (shift, FF),
193.18 mW, a static drop of 2.53% on VDD, no router violation, LVS and DRC
clean. The worst setup path at SS, from its report:

.. code-block:: text

   0.3754 ^ u_core.u_tracker.a1_tag[15]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
   0.4401 ^ u_core.u_tracker.a1_tag[15]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
   ... 19 stages of the tag search, all SLVT ...
   0.9350 v u_core.u_tracker.a2_tag_group[3]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL)
   0.9523 ^ u_core.u_tracker.a2_tag_group[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
   0.9398   data required time
   0.0049   slack (MET)

The project's own checks on the final database (``make checks`` with
``CHECK_DB`` and ``CHECK_SPEF`` on the database's folder) passed but for the
lclk tree: 8 of 9, with hold at TT +15.6 ps, 9,557 hold cells (4.84%),
18.2% SLVT, a start of 61.89% and a final fill of 71.4%, the four-state and
power-up cases and the scan shift through all 16 chains. ``make
equiv-layout`` on the final database proved its netlist equal to the RTL,
and ``make views`` wrote the hand-off views and read them back (76 items).

Not checked
-----------

Form B's stages from the skew stage on ran in the build folder of form A's
run, on its databases; a make of commit 8fe0d8d from nothing runs the same
scripts, but the router's rounds stop on wall-time limits, so its route can
differ. The clock trees of form B were read from the flow's reports only.
Forms C and D were stopped before their final stages, and their figures are
those of the stage reports named above.

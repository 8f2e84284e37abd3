Routing run 26
==============

Release 1.3 with its five RTL repairs: Routing run 25's route, from its
repeater stage's database on, with the three ECO stages of commits 83c5bf5,
40f022b and 205716f (``route_grid``, ``route_skew``, ``route_fix``), then
fill, extraction and the GDS. It ran in the build folder that holds Routing
run 25, at 8 threads, as ``make -o build/rob/layout/route_repeaters.odb gds
PNR_THREADS=8`` at commit 205716f (route_grid at commit 83c5bf5, whose script
205716f keeps). The ``-o`` keeps make from remaking Routing run 25's stages,
whose cts, global and detailed route databases in that folder had been
partly overwritten after Routing run 25 ended; the repair stage to repeater
stage databases and stamps are Routing run 25's own. CI builds the whole
flow from nothing, so its route can differ (``signoff/pending``,
``router-violations``).

Setup at SS in the flow's timing went from -109.7 ps (TNS -1,304.4 ps) to
-12.1 ps (TNS -47.2 ps), hold at FF from +8.8 to +10.0 ps, with no router
violation. Sign-off's slack and electrical checks on its final database
(the preliminary run of Sign-off run 15) read setup at SS -11.7 ps on 2 of
41,727 endpoints, TNS -16.0 ps, TT and FF met, hold +8.6 ps in both modes
and no pin over a slew or load limit.

.. image:: route-26.png
   :width: 640

Stages
------

================ ======= ==========================================================
Stage            Took    Result
================ ======= ==========================================================
route_grid       321 s   VDD strap on M7 at x 79.160 to 79.704 um and VSS strap at
                         78.488 to 79.032 um, y 2.5 to 29.2 um, 6 vias each; 15
                         router violations with signal wires, attempt 1 on their 15
                         nets: 15 to 0, kept
route_skew       199 s   5 clock inputs one buffer up the tree: bank 2's gate
                         30.4 ps and bank 3's 29.2 ps earlier, a1_tag[10] 36.1 ps,
                         c3_match[130] and c2_tag[9] 31.4 ps; 27 clock buffers for
                         70 capturing registers (c6_data, a2_tag_group,
                         arrived_q); 0 router violations; setup at SS TNS
                         -1,284.6 to -462.5 ps (worst -109.8 ps, the write path
                         below), TT -51.4 to -17.1 ps
route_fix        1,351 s rounds of the routed repair: 15 kept, 8 taken back;
                         setup at SS -109.8 to -12.1 ps, TNS -47.2 ps; hold
                         +10.0 ps; 0 router violations, no attempt needed
finish           58 s    fill, extraction; the constraints read again on the
                         extraction
GDS              71 s
================ ======= ==========================================================

The closing ECO's first step routes late nets on faster layers (38 nets) and
was taken back for router violations or pins over limits; its last one gave
42 late nets that went round new routes, reached -6.4 ps (TNS -8.1 ps) and
was taken back for the same reason. The worst flow path before it, the
write of c4_data[29] into bank 1 behind an RVT inverter of size 1 at 481 ps
of slew, the repair sized in its second round.

Trials before the run
---------------------

Each ran the stage script on a copy of Routing run 25's databases, in a
folder of its own, at 4 or 8 threads:

* The closing ECO alone on the repeater database: setup at SS -45.9 ps, TNS
  -1,015.2 ps, hold +10.1 ps, no slew pin over its limit, 0 violations;
  sign-off's slack and electrical checks on it read -37.0 ps at SS, +5.6 ps
  at TT, +28.4 ps at FF and hold +8.9 ps. Before it, the port budgets read
  again on the extraction took the flow's shift-mode hold at FF from +8.8 to
  -5.5 ps (TNS -29.5 ps), against sign-off's -6.1 ps (TNS -52.2 ps) in
  Sign-off run 14; the flow had read the budgets before any parasitics.
* Straps up to the buffer row (y 51 um): 70 router violations, 65 nets
  routed again, still 639 violations after 600 s of the attempt's route;
  stopped. The straps up to 29.2 um are those of the stage.
* An own drop probe (OpenROAD's grid analysis at an input activity of 0.2,
  not sign-off's workload) on the repeater database read 25.3 mV (3.61%) at
  (87.0, 17.0) um, the corner that Sign-off run 14 named; with the straps
  18.1 mV (2.59%), its worst point then at (10.5, 28.4) um at the die's west
  edge.
* The skew stage with bank pairs alone moved bank 3's gate only; with the
  launch registers of the worst 200 endpoints it moved a1_tag[10] and
  c2_tag[1], [6] and [9] as well; then the closing ECO reached -40.5 ps
  (sign-off -28.9 ps, 32 endpoints). Banks 0 and 2 stayed: one buffer up was
  28.1 and 30.4 ps against 21.2 and 30.4 ps that a budget of 55 ps allowed.
* A bypass of each bank pair gate's own buffers with an ICGx5 made banks 0
  and 2 16.2 and 17.3 ps later instead of earlier; dropped.
* The repeater ECO of Routing run 25 with the closing stages' attempts on
  its violations: 3,004 violations, attempt 1 on 1,741 nets reached 8,946
  and was taken back, so the ECO was taken back; dropped.
* Capture clock buffers with the 55 ps budget, then the closing ECO: -42.2
  ps (TNS -327.2 ps), on bank 2's read to c6_data[132]. The budget of 57 ps
  (commit 205716f) let bank 2's gate move; that is this run.

Figures
-------

From the finish stage's reports (``build/rob/layout/reports``):

=========================================== ======================= ======================
Figure                                      Routing run 25          this run
=========================================== ======================= ======================
setup at SS, WNS / TNS                      -109.7 / -1,304.4 ps    -12.1 / -47.2 ps
setup at TT / FF                            -51.7 / -29.1 ps        +30.7 / +44.5 ps
hold, func at FF / shift at FF and TT       +8.8 / n.a.             +10.2 / +10.0, +17.6 ps
lclk at SS, min / mean / max, spread        312.2 / - / 362.6, 50.4 311.0 / 329.2 / 362.6,
                                                                    51.6
bank pairs' clocks at SS                    329 to 346 ps           311.2 to 339.9 ps
standard cells, area                        16,089 um2              112,462, 16,145.7 um2
hold buffers                                8,750, 4.27%            9,289, 4.50%
SLVT share                                  19.1%                   19.11%
router violations, antenna, unrouted        0, 0, 0                 0, 0, 0
=========================================== ======================= ======================

The hold figures of Routing run 25 were read with the port budgets chosen
before the parasitics; this run's with the budgets read again.

Sign-off on the final database
------------------------------

``signoff run signoff/rob.toml -j 4 --only slack,electrical --out
build/signoff-slack-26`` at commit 205716f, with the pending rows of that
commit (the preliminary run of Sign-off run 15):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 466 s
           fail pending/slew/*: nothing fails under the pending row rob:electrical:slew/*: remove the row
   FAIL  slack        41 of 43 items passed, 467 s
           fail pending/hold/shift/*: nothing fails under the pending row rob:slack:hold/shift/*: remove the row
           fail setup/func/SS: -0.011675 ns (at least 0), u_core.u_tracker.a1_tag[7]$_DFFE_PP_/QN to
             u_core.u_tracker.a2_tag_group[5]$_DFFE_PP_/D; 2 of 41727 endpoints miss, by 0.01598 ns in all
   figures: period_ns=0.64 setup_slack_ns=-0.011675 hold_slack_ns=0.008621

The two rows were taken out of ``signoff/pending`` before the whole run.
The worst path, from its sign-off report (``timing/func/SS/setup.rpt``):

.. code-block:: text

   0.3646 ^ u_core.u_tracker.a1_tag[7]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
   0.4284 ^ u_core.u_tracker.a1_tag[7]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
   ... 19 stages of the tag search, all SLVT ...
   0.9695 ^ u_core.u_tracker.a2_tag_group[5]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
   0.9509 ^ clkbuf_leaf_141__04461_/Y (BUFx8_ASAP7_75t_SL)
   0.9689 ^ capture_delay_258467/Y (BUFx4f_ASAP7_75t_SL)
   0.9690 ^ u_core.u_tracker.a2_tag_group[5]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_SL)
   0.9579   data required time
   -0.0117  slack (VIOLATED)

a1_tag[7]'s clock reaches it at 364.6 ps (late arrival at SS) from a leaf
whose driver's input the flow read 39.0 ps earlier, which the skew budget did not allow; the capture
register's own clock buffer gave 18 ps. The next endpoint, a2_tag_group[9]
from the same register, misses by 4.3 ps; the far reads of banks 0 and 2
now meet, by 0.3 ps and more.

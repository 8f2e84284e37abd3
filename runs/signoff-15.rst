Sign-off run 15
===============

Release 1.3 with its five RTL repairs (commit 37ce010) on its layout,
Routing run 26, judged by ``make -o build/rob/layout/route_repeaters.odb
signoff`` at commit a86a5b4: ``signoff run signoff/rob.toml -j 4 --record
--out build/signoff``, the whole sign-off in one run, from 03:51 to 05:40
UTC (6,296 s for its longest group, mutants). The ``-o`` keeps make from
remaking Routing run 25's stages in that build folder (record of Routing
run 26); make found the stages from the grid stage on up to date. The own
checks (``make -k checks``, below) ran beside it from 04:49, when the run
used 8 GB of the machine's 47 GB. Nothing else ran.

Its pending rows were those of commit a86a5b4. A preliminary run of the
slack and electrical checks alone at commit 205716f (record of Routing run
26) had found the rows for the slew pins and the shift-mode hold with
nothing under them; they, and the drop row, were taken out first.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  crossings    8 of 8 items passed, 535 s
   PASS  grid         7 of 7 items passed, 578 s
   PASS  placement    4 of 4 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 779 s
   PASS  coverage     3 of 3 items passed, 3610 s
   PASS  electrical   13 of 13 items passed, 3872 s
   PASS  parasitics   3 of 3 items passed, 3872 s
   OPEN  slack        41 of 42 items passed, 3876 s
           fail setup/func/SS: -0.011675 ns (at least 0), u_core.u_tracker.a1_tag[7]$_DFFE_PP_/QN to
             u_core.u_tracker.a2_tag_group[5]$_DFFE_PP_/D; 2 of 41727 endpoints miss, by 0.01598 ns in all
             [open: routed setup of release 1.3 misses at sign-off on Routing run 26 by 11.7 ps ...]
   PASS  corners      11 of 11 items passed, 3876 s
   PASS  power        6 of 6 items passed, 3983 s
   PASS  bench        18 of 18 items passed, 4027 s
   PASS  rtl          6 of 6 items passed, 4176 s
   PASS  macros       15 of 15 items passed, 4523 s
   PASS  ir           2 of 2 items passed, 4633 s
   PASS  routing      6 of 6 items passed, 5371 s
   PASS  gatesim      24 of 24 items passed, 5474 s
   PASS  exceptions   3 of 3 items passed, 5597 s
   PASS  constrained  19 of 19 items passed, 5597 s
   PASS  clocks       16 of 16 items passed, 5597 s
   PASS  sdc          23 of 23 items passed, 5599 s
   PASS  drc          3 of 3 items passed, 5974 s
   PASS  mutants      2 of 2 items passed, 6296 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_per_cycle=0.988 bench_steady_start_ns=724.7 bench_steady_end_ns=3284.7 synth_cells=84523
     die_area_um2=44681 core_area_um2=42729 cell_area_um2=16146 wire_length_um=1.5274e+06 power_mw=195.56
     period_ns=0.64 setup_slack_ns=-0.011675 hold_slack_ns=0.008621 timed_endpoints=84646 exceptions=28
     excepted_endpoints=932 max_delays_ns=16.265
   SIGNOFF OPEN rob (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Release 1.3 is not signed off: setup at SS misses by 11.7 ps on two
endpoints, both launched by ``a1_tag[7]`` (record of Routing run 26 for the
path). Everything else passed. From the run's reports:

* Static drop: 2.26% (15.8 mV) on VDD and 2.09% (14.6 mV) on VSS
  (``ir/VDD.log``, ``ir/VSS.log``); Sign-off run 14 read 3.056% on VDD on
  Routing run 25.
* Hold: +8.6 ps, the worst of both modes and three corners; Sign-off run 14
  read -6.1 ps in the shift mode at FF.
* DRC on 96 of the die's 480 windows, clean but for the 78,308 markers in 17
  rules that stock blocks break too, which the check does not judge.
* Power on the workload: 195.56 mW against the goal of 196 mW.
* Bench 18 of 18 items, 0.988 delivered responses per lclk cycle; coverage
  lines 100%, branches 96.5%; mutants 26 of 30 and 17 of 20 caught, the
  seven survivors of Sign-off runs 13 and 14 (bank 1's read select stuck at
  1, a clock gate's test enable inverted, the credit limit copy's
  ``request`` stuck at 0, the walk queue's entry select stuck at 1, the
  snapshot's ``acknowledge`` stuck at 0 in a holding-word gate enable, the
  counters' reset stuck at 0 in the tracker's quarter select, and
  ``c4_linked_q`` inverted).

``runs/signoff.csv`` now holds this run's figures (``--record``), in place
of release 1.2's.

Own checks
----------

``make -k checks PNR_THREADS=2`` on Routing run 26's final database and
parasitics; each bad case failed first, as the check's own log shows:

.. code-block:: text

   PASS scan-shift: 16 chains of 1193 to 1194 flops with 12 lockup latches, 256 bits through each, final.v, no bit wrong
   PASS xprop: 7 control outputs sampled at their clocks' edges after reset, synth.v, none unknown
   PASS xprop: 7 control outputs sampled at their clocks' edges after reset, final.v, none unknown
   PASS xprop-powerup: ... synth.v, none unknown, every read 0
   PASS xprop-powerup: ... final.v, none unknown, every read 0
   PASS xprop-powerup: ... RTL, none unknown, every read 0
   PASS hold-tt: worst hold slack at TT +17.6 ps in func, +17.6 ps in shift (limit 0), final.odb, parasitics from SPEF
   PASS hold-fix: 9289 hold cells of 726.9 um2, 4.50% of 16145.7 um2 of standard cells (limit 7%), final.odb
   PASS vt-share: 21497 SLVT of 112462 standard cells, 19.1% (limit 32%), with 14609 LVT and 76356 RVT, final.v
   PASS clock-tree lclk: 16079 pins (19 macro), skew 51.6 ps (limit 60), insertion 311.0 to 362.6 ps (limit 380)
   PASS clock-tree nclk: 2668 pins (9 macro), skew 19.7 ps (limit 60), insertion 218.4 to 238.0 ps (limit 380)
   PASS clock-tree rclk: 426 pins (0 macro), skew 6.2 ps (limit 60), insertion 203.6 to 209.9 ps
   PASS outline: die 313.416 x 142.560 um, ratio 2.1985, target 2.2 within 1%, south edge long
   FAIL utilization: 72.7% of the 42729 um2 core by cells, taps and macros (fillers left out), allowed 62% to 72%
   FAIL start_utilization: 84541 cells and macros of the synthesized netlist, 26835 um2, fill 62.80% of the core,
     target 62% within 0.5%

The floorplan-figures failure is the pending row of that name. The hold
checks now read the port budgets again on the parasitics (commit 83c5bf5):
hold-tt had read -5.2 ps in the shift mode on Routing run 25 with the
budgets read before them.

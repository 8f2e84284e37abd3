Sign-off run 16
===============

Release 1.3 on Routing run 27 (form B, the flow of commit e27f92f), judged
by ``signoff run signoff/rob.toml -j 4 --record --out ... -D build=...
-D layout_def=.../final.def`` on a folder that holds Routing run 27's final
database and the synthesized netlist, with the files of commit 89ce7d6
(the pending rows of that commit, the rest as at 8fe0d8d), from 20:42 to
22:08 UTC (5,130 s for its longest check, mutants). The project's own
checks, the hand-off views and the proof of the final netlist ran beside it
for part of that time, and the stages of form D of Routing run 27 until
20:53.

.. code-block:: text

   signoff 1.6d: rob (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  placement    4 of 4 items passed, 506 s
   PASS  crossings    8 of 8 items passed, 671 s
   PASS  grid         7 of 7 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  coverage     3 of 3 items passed, 2597 s
   PASS  equiv        6 of 6 items passed, 2599 s
   PASS  rtl          6 of 6 items passed, 2684 s
   PASS  power        6 of 6 items passed, 2837 s
   PASS  electrical   13 of 13 items passed, 2876 s
   PASS  parasitics   3 of 3 items passed, 2878 s
   PASS  slack        42 of 42 items passed, 2881 s
   PASS  corners      11 of 11 items passed, 2881 s
   PASS  bench        18 of 18 items passed, 3489 s
   PASS  macros       15 of 15 items passed, 3570 s
   PASS  ir           2 of 2 items passed, 3670 s
   PASS  routing      6 of 6 items passed, 4460 s
   PASS  gatesim      24 of 24 items passed, 4521 s
   PASS  constrained  19 of 19 items passed, 4613 s
   PASS  clocks       16 of 16 items passed, 4613 s
   PASS  exceptions   3 of 3 items passed, 4613 s
   PASS  sdc          23 of 23 items passed, 4614 s
   PASS  drc          3 of 3 items passed, 4860 s
   PASS  mutants      2 of 2 items passed, 5130 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_per_cycle=0.988 bench_steady_start_ns=724.7 bench_steady_end_ns=3284.7 synth_cells=84523 die_area_um2=45322 core_area_um2=43357 cell_area_um2=16033 wire_length_um=1.5164e+06 power_mw=193.18 period_ns=0.64 setup_slack_ns=0.004878 hold_slack_ns=0.006969 timed_endpoints=84644 exceptions=28 excepted_endpoints=930 max_delays_ns=16.265
   SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 is signed off on this layout. From the run's reports:

* Setup at SS +4.9 ps (func), TT +62.0 ps, FF +82.3 ps; hold +7.0 ps, the
  worst of both modes and three corners, in the shift mode at FF
  (``timing/*/*/sta.tsv``). The flow read +4.0 ps and +10.0 ps.
* Static drop: 2.53% (17.7 mV) on VDD, at a buffer at (119.3, 98.0) um just
  north of bank 1's pin channel, and 2.39% (16.7 mV) on VSS at (119.0,
  97.7) um (``ir/VDD.log``, ``ir/VSS.log``, ``ir/*.voltage.csv``).
* Power on the workload: 193.18 mW against the goal of 196 mW.
* DRC on 96 of the die's 480 windows, clean but for 74,464 markers in 16
  rules that stock blocks break too, which the check does not judge.
* Bench 18 of 18 items, 0.988 delivered responses per lclk cycle; coverage
  3 of 3 items, with 11 branch points left uncovered
  (``coverage/uncovered.txt``); mutants 26 of 30 and 17 of 20 caught.
* The seven survivors are those of Sign-off run 15: bank 1's read select
  stuck at 1, a clock gate's test enable inverted at one row gate, the
  credit limit copy's ``request`` stuck at 0 in its toggle compare, the walk
  queue's entry select stuck at 1, the snapshot's ``acknowledge`` stuck at 0
  in a holding-word gate enable, the counters' reset stuck at 0 in the
  tracker's quarter select and ``c4_linked_q`` inverted.
* Die 45,321.6 um2 and core 43,356.7 um2 against the goal of 45,400 um2.

Not checked by this run: the lclk tree's spread against the specification's
60 ps, which the project's own clock-tree check measures (63.0 ps on this
layout, open in ``signoff/pending``), and the release bars (``signoff run
--release``).

Sign-off runs 9 and 10: release 1.2 on Routing run 22
=====================================================

Sign-off run 9 is ``signoff run signoff/rob.toml -j 4 --only
slack,electrical,rtl --out build/so-slack`` on Routing run 22 at commit
7e50f2f, before the pending list was updated. Sign-off run 10 is ``make
signoff`` (``signoff run signoff/rob.toml -j 4 --record``) on the same
layout at commit 51d7e50, with nothing else running on the machine; make
found every stage up to date and ran the sign-off alone, which took 7,066 s
(118 minutes) and ended::

    SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off run 9
--------------

``rtl`` passed 6 of 6 items on the packed declarations of commit 7e50f2f,
where Sign-off run 8 had stopped with an error. ``electrical`` passed 13 of
13. ``slack`` passed 42 of 43 items, with setup at SS +1.0 ps and hold
+8.8 ps; the one item that failed was the pending row of Sign-off run 8's
setup miss, which sign-off fails once nothing fails under it
(``nothing fails under the pending row rob:slack:setup/func/*: remove the
row``). The rows for the rtl check, that setup miss, the flow's routed setup
and the power goal were then taken out (commit 51d7e50).

Sign-off run 10
---------------

=============================== ===================== ======================
Figure                          Sign-off run 8        Sign-off run 10
                                (Routing run 20,      (Routing run 22)
                                stopped)
=============================== ===================== ======================
verdict                         not ended             SIGNOFF PASS, 28 checks
setup at SS, func               -4.2 ps, 1 endpoint   +1.0 ps
hold, worst of all              +8.8 ps at FF         +8.8 ps
power on the workload           not judged            195.64 mW (goal 196)
rtl                             error                 6 of 6
DRC                             43 of 96 windows      96 windows, 3 of 3
cell area                       15,990 um2            15,993 um2
timed endpoints                 not written           84,600
=============================== ===================== ======================

Each check's time from the start, in seconds, as the run printed it:
equiv 705, lvs 1,001, crossings 1,611, rtl 2,976, coverage 2,994, slack
3,251, bench 3,302, power 3,431, ir 4,382, routing 5,612, gatesim 6,088,
the timing audits (constrained, exceptions, clocks, sdc) 6,327, drc 6,852
and mutants 7,066.

Sign-off run 8's DRC windows had each taken about 20 minutes with other
runs beside the sign-off. One of its windows (``window0``), run again alone
with the same deck and command line, took 93 s; in this run, alone, the DRC
ended 525 s after the timing audits.

IR drop: 2.52% on VDD (17.7 mV) and 2.23% on VSS (15.6 mV), against 3%.
Coverage: lines 100% (637 of 637), branches 96.3% (289 of 300). Mutants:
26 of 30 caught (bar 85%) and 17 of 20 of the control mutants (bar 70%).

Excerpt of the run's notes:

- drc: ``the deck ran on 96 of the die's 480 windows``; 74,208 markers lie
  in 17 rules that stock blocks break too, and are not judged.
- lvs: asap7 has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted; the memory macros were traced
  to their pins and not checked inside.
- power: activity from a run without cell delays, so glitch power is left
  out; the macros' power is what Liberty and the specification's macro
  power state, so power and IR drop are estimates.
- slack: paths that touch the memory macros are estimates, since their
  timing views are typical only.
- ir: static, with ideal supplies over the 29 pin shapes of each rail on M9.
- mutants: the bars are met (2 of 2 items). Seven survivors are listed:
  the bank 1 read select stuck at 1 (``rob_buffer.sv:25``), ``scan_en``
  inverted at one row gate's test pin (``rob_clock_gate.sv:10``), the class
  copy's ``source_reset`` stuck at 1 in the holding enable
  (``rob_cfg_copy.sv:41``), the walk queue's entry select stuck at 1 inside
  a block (``rob_release.sv:316``), the snapshot's ``acknowledge`` stuck at 0
  in a holding-word gate enable (``rob_snapshot.sv:72``), the counters'
  reset stuck at 0 in the tracker's quarter select (``rob_tracker.sv:256``)
  and ``c4_linked_q`` inverted (``rob_depcheck.sv:196``). Survivors were not
  tried for differences that no output uses.

``runs/signoff.csv`` holds the 16 figures that this run wrote with
``--record``.

Not checked
-----------

Memory in use was not sampled. The run was made in the working clone
whose layout stages were built by Routing runs 20 and 22, not in a clean
clone from nothing; CI builds every stage from nothing after each landing,
and since the router stops its rounds on wall-time limits, such a rebuild
can reach another route. The release bars (``signoff run --release``) were
not run.

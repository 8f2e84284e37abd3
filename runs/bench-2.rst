Bench run 2: SLOTS_PEAK on the 1.0 and 1.1 RTL
===============================================

Release 1.1 adds ``SLOTS_PEAK`` at 0x19. This run used the first form of the
register (RTL at commit 839cbca, a compare and select); the form of the
release (commit 7b4c29b, the count's rises followed) gives the same values at
every read, and its bench runs are those of the CI run of the release
commit. The bench of
commit 97a9d40 keeps it in the reference model as a range, reads it after
``SLOTS_IN_USE`` in every counter read, reads 0 after the resets at the start
of every run, and in ``exhaust`` reads 188 with every slot taken and after the
drain, 0 after ``lrst_n``, and 24 pairs of ``SLOTS_IN_USE`` and ``SLOTS_PEAK``
while the slots fill again from a peak of 0 (test plan, Reference model).

To see the bench fail, we ran ``signoff run signoff/rob.toml -j 4 --only
lock,design,bench`` in a scratch copy of 97a9d40 outside the repository, with
``rtl/rob_pkg.sv`` and ``rtl/rob_counters.sv`` taken from 7c0225e (release
1.0, where 0x19 is unlisted and reads 0). The bench failed in 10 of its 11
runs::

    FAIL  bench        7 of 17 items passed, 321 s
            fail run/test=workload,seed=1: BENCH FAIL at 5606.101 ns: SLOTS_PEAK 0, expected 65 to 99
            fail run/test=collide,seed=1: BENCH FAIL at 4936.101 ns: SLOTS_PEAK 0, expected 16 to 16
            fail run/test=exhaust,seed=1: BENCH FAIL at 10856.101 ns: SLOTS_PEAK 0 below SLOTS_IN_USE 188
            fail run/test=starvation,seed=1: BENCH FAIL at 6581.101 ns: SLOTS_PEAK 0, expected 151 to 188
    SIGNOFF FAIL rob (not signed off): 2 passed; failed: bench

The ``exhaust`` run stopped at 25 failures, among them::

    BENCH FAIL at 10856.101 ns: SLOTS_PEAK 0 with every slot taken
    BENCH FAIL at 97461.101 ns: SLOTS_PEAK 0 after the drain, 188 before it
    BENCH FAIL at 100021.101 ns: intake: SLOTS_PEAK 0 read after SLOTS_IN_USE 42

``chains`` passed, because it reads no counter. On the 1.1 RTL, ``make bench``
in the clone gave bench PASS with 17 of 17 items, and ``rsp_per_cycle`` 0.9862.

=================== ====================================== ========================
Run                 1.0 RTL: first failure                 1.1 RTL: SLOTS_PEAK read
                                                           (model's range)
=================== ====================================== ========================
workload            0, expected 65 to 99                   86 (65 to 99)
chains              passes, no counter read                no counter read
collide             0, expected 16 to 16                   0, 16, 16
exhaust             0 below SLOTS_IN_USE 188               188, 188, 0, 188
backpressure        0, expected 137 to 175                 137 (137 to 175)
resets_noc          0, expected 42 to 106                  59 (42 to 106)
resets_link         0, expected 88 to 125                  111 (88 to 125)
ring                0, expected 31 to 78                   55 (31 to 78), 62
starvation          0, expected 151 to 188                 186 (151 to 188)
mixed, seed 2       0, expected 59 to 110                  71 (59 to 110)
mixed, seed 3       0, expected 37 to 81                   54 (37 to 81)
=================== ====================================== ========================

The intake pairs are there for the snapshot rule, which the idle reads cannot
see. In a scratch copy whose snapshot word was the peak register alone,
without the present count, ``exhaust`` failed on seeds 1 to 4 in 12 of its 24
pairs and in no other check, for example ``intake: SLOTS_PEAK 41 read after
SLOTS_IN_USE 42``. The failing pairs come three at a time, at counts of 42,
88, 135 and 182, which is one snapshot every six rclk cycles.

Reading ``SLOTS_PEAK`` after the resets moves every run 3 rclk cycles later
against the clocks. That showed a fault of the bench in ``backpressure``. At
the end of its full-output phase the link switched to its script with reads
still unanswered, and an ordered response presented just before credits
stopped waited for an older read on its line among them. The drain then
waited 30 us for it (``response 1332 (tag 1acf, presented at 2135.241 ns)
never delivered``). This failed 4 of seeds 1 to 60 (5, 26, 31 and 43), on the
1.0 RTL as well, and 0 of seeds 1 to 120 with the bench of 839cbca. Since
commit dacb457 that phase answers the pool before it drains, and seeds 1 to
60 pass.

The same move lowered ``rsp_per_cycle`` from 0.9878 to 0.9862 (link idle 49
and 54 cycles without a credit), against a bar of 0.95. The eleven runs take
20.5 s of simulation together, against 17.2 s before, within the 40 s that
sign-off allows.

Over seeds 1 to 25 of ``workload``, ``collide``, ``chains``, ``resets_noc``,
``resets_link``, ``ring`` and ``mixed``, 1 to 60 of ``backpressure`` and 2 to
6 of ``exhaust`` and ``starvation`` (245 runs), no ``SLOTS_PEAK`` check failed
on the 1.1 RTL. ``chains`` failed its release-rate bound on seeds 8 and 20
(``random chain of 64: release 9 15.6 lclk cycles after delivery 0, allowed
15.0``). The bench of 839cbca fails the same bound on seeds 8, 11, 32 and 36
of 1 to 40, so that bound is left as it was.

Mutants and coverage
--------------------

``make check`` (lock, design, bench, coverage and mutants at 4 threads) on
97a9d40 passed every check:

======================== ============== ==============
Check                    Bar            97a9d40
======================== ============== ==============
coverage, lines          90%            100% (631 of 631)
coverage, branches       90%            97.6% (289 of 296)
mutants, all             26 of 30       28 of 30
mutants, control         14 of 20       18 of 20
======================== ============== ==============

The survivors are mutants 3, 16, 100 and 102, the four that the test plan
shows to be equivalent. The only mutant drawn in the new logic is 4
(``rob_counters.sv`` line 66, an address bit of the count that the peak
compare reads). ``mixed`` seed 3 caught it with ``SLOTS_PEAK 1003898931,
expected 37 to 81``. Mutant 23, which inverts the walk engine's free bit
in the count of freed slots, was caught by the new read after reset (``SLOTS_PEAK
reads 4294967295 after reset``). No earlier mutant or coverage figures are
recorded, so the table has no before column.

Not checked
-----------

Away from the known fills the model's range is wide (65 to 99 in
``workload``), so a peak a few slots off there would pass. Exact values are
checked only at 0, at 188 and in the intake pairs. On the 1.0 RTL the reads of
0 after reset and after ``lrst_n`` pass, as they must. The ring run now reads
0x1A as an unlisted address instead of 0x19. Gate-level simulation,
equivalence, synthesis and layout of the 1.1 RTL were not run here, nor were
the other runs of the peak-register variant. The protocol models were not run,
since they keep no counters.

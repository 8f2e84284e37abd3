Runs
====

Every run that decided something has a record beside this table. Slack is the
worst setup slack at the slow corner (SS, 0.63 V, 100 C) in the functional
mode, over lclk and nclk, with ideal clocks up to placement and the built
tree after it. Hold is
the worst hold slack over the corners and modes, overflow the overflowed
gcell edges after global routing, and DRC the router's violations; they are
blank where the stage does not reach them. Slack and hold are taken after
repair on the global routes where the detailed route has no repair stage
(Routing runs 1 to 3), and after fill on extracted parasitics in Routing
run 4, where the route's violations make them estimates. Routing run 3 C is
the variant that Routing run 4 adopted, with the flow of 61519fb and the
release cluster changed as its record says. Routing run 5 gives the repair
stage's last kept round and the detailed route's count, since it was stopped
there. The sign-off runs have records of their own (Sign-off runs 1 and 2), and
their rows give sign-off's own slack and the router's count of the layout
they judged. ``signoff.csv`` holds the main figures of the last whole sign-off run, as
the sign-off command writes them with ``--record``; it is not edited by
hand. Placement run 1 used the RTL of the working tree just before commit 910d346, with the same
clock gate wrapper. Routing runs 6 to 11 ran flows of working trees on top of commit
5400b0f, which commits 8a7e6af to 952ae89 then took up; ``working`` marks them, and their
records give each flow. Where a run stopped before or in a repair stage that could not
close the route, its slack and hold are those of global route; ``broken`` means that
extraction went on past so many faults that the slack says nothing. Routing runs 12, 13 and
15 ran flows of working trees on top of commit 0cdcd70; their record gives each flow.
Routing run 16 is release 1.0 rebuilt on the present machine, the base of release 1.1's ECO.
ECO runs 1 and 2 are the RTL forms of commit 839cbca and of a working tree between it and
7b4c29b, judged at the ECO's global route, and ECO run 3 the flow of bd73660 before its repair
stage locked the released cells. Sign-off run 5 was stopped by the machine running out of memory
while other runs shared it; its record is that of Sign-off run 6.
Power run 1 gives the project's own power breakdown of release 1.1, beside sign-off's figure; its
WNS is sign-off's. Clock tree runs 2 to 7 are release 1.2's tree stages (record Clock tree runs 2
to 7); their hold column is the worst over the corners after the stage's repair, and run 4 was
judged by its tree alone. Correlation 1 is Correlation run 1, the flow's timing of the rebuilt Routing run 14 against
sign-off's; its WNS and hold are the flow's, where sign-off's are +10.4 and +8.2 ps.

Routing run 23 is release 1.3's first layout; its row gives run B, built in a working tree of
commit 0563e5d whose final route set the list of late macro nets empty where the commit leaves the
lift out (its record gives the tries before it), and Sign-off run 12 judged that layout from the
tree of 0563e5d. Routing run 21 ran commit c8afac5, a change of the scan stitching that is not in main
(its record gives the change). Sign-off run 7 ran only the power and goals checks; Sign-off
run 8 was stopped before its DRC, gate-level bench, mutants, timing audits and goals ended,
so its row gives sign-off's slack and hold from the checks that had ended, and it wrote no
row of ``signoff.csv``.
Routing run 24 is the committed flow of a45e7d9 on release 1.3; its route did not converge, so its
slack and hold are estimates on a faulty route, and its record gives the trials before it.
Routing run 25 is release 1.3 with its fifth repair, built in a working tree of the flow as each
step stood (placement to detailed route at 437d32d, the routed stages at f0c1eb9, whose scripts
for the earlier stages are those of 437d32d); Sign-off run 14 judged its final database in two
runs with ``--only``, the RTL groups at 437d32d and the layout groups at f0c1eb9.
Routing run 26 is Routing run 25's databases up to its repeater stage, in that run's build folder,
with the grid, skew and closing ECO stages of commits 83c5bf5 to 205716f after them (``make -o`` on the
repeater database, since that folder's earlier stage databases had been partly overwritten after
Routing run 25); Sign-off run 15 is ``make signoff`` on it, the whole sign-off in one run.
Routing run 22 is Routing run 20's final route with the margin stage after it (record
Routing run 22). Sign-off run 9 ran only the slack, electrical and rtl checks, and failed
only on a pending row that nothing failed under any more; Sign-off run 10 is the whole
sign-off of release 1.2, whose figures ``signoff.csv`` holds.

================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================
Run              Commit  SLOTS      Stage reached           WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Cell area (um2)
================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================
Synthesis run 1  ab74b6e 256 to 188 synthesis               estimate                                    13,900 at 256 slots
Placement run 1  910d346 256        placement               -7.4     -60.6                              14,403 synthesized
Placement run 2  ab74b6e 188        placement               +9.2     0                                  11,325 synthesized
Placement run 3  4bd8b05 188        placement               -21.7    -51.3                              11,314 synthesized
Bench run 1      b1203b1 188        bench                                                               (rsp_per_cycle 0.9878)
Clock tree run 1 b1203b1 188        clock tree              -8.9     -9.5     +3.7                      14,104
Routing run 1    b1203b1 188        detailed route, stopped -491.4   -98,300  -21.4     520      88,067 14,573
Routing run 2    b1203b1 188        global route, variant B -69.5    -1,789   +5.7      15              4.45% hold cells
Placement run 4  1b1131f 188        placement               -5.4     -10.1                              11,314 synthesized
Routing run 3    61519fb 188        detailed route, stopped -22.9    -232     +8.3      0        9,113  15,199
Routing run 3 C  61519fb 188        detailed route          -33.3    -1,784   +7.8      0        846    15,308
Routing run 4    0e75e23 188        GDS                     +0.5     0        +3.7      0        347    15,161
Routing run 5    73dd421 188        repair stage, stopped   -40.6    -931     +9.6      0        1,023  15,105
Sign-off run 1   0e75e23 188        sign-off, stopped                                                   
Sign-off run 2   6dc9238 188        sign-off, FAIL          +1.5     0        +3.4               347    15,161
Routing run 6    working 188        repair stage, stopped   -25.5    -1,461   +9.6      0        3,096
Routing run 7    working 188        global route            -91.7    -3,744   +2.6      0
Routing run 8    working 188        detailed route, stopped -17.9    -241     +10.8     0        1,850
Routing run 8 B  working 188        repair stage            +4.1     0        +7.0      0        24     15,206
Routing run 9    working 188        repair stage            broken            broken    0        6,633
Routing run 9 B  working 188        repair stage            broken            broken    0        5,314
Routing run 10   952ae89 188        GDS                     -49.0    -489     +9.4      0        23     15,222
Routing run 10 B working 188        GDS                     -130.0   -12,299  +10.4     0        0      14,987
Routing run 11   working 188        detailed route, stopped -82.0    -1,056   +10.1     0        1,225
Sign-off run 3   65d4a4c 188        sign-off, FAIL          -34.6    -320     +9.2               23     15,222
Routing run 12   working 188        global route            -63.3    -2,059   +0.9
Routing run 13   working 188        detailed route, stopped -44.8    -775     +0.7      1        9,446
Routing run 14   f16e747 188        GDS                     +1.5     0        +10.1     1        0      15,140
Routing run 15   working 188        repair stage            +0.4     0        +10.2     1        0
Sign-off run 4   7c0225e 188        sign-off, PASS          +10.4    0        +8.2               0      15,140
Bench run 2      97a9d40 188        bench                                                               (rsp_per_cycle 0.9862; 1.0 RTL: bench FAIL)
Routing run 16   4bd6c4f 188        GDS                     +1.5     0        +10.1     1        0      15,140
ECO run 1        839cbca 188        ECO global route        -118.6   -5,054   +9.4      0
ECO run 2        working 188        ECO global route        -181.8   -3,850   +9.4      0
ECO run 3        working 188        GDS                     +0.9     0        +10.1     0        0      15,209
ECO run 4        bd73660 188        GDS                     +1.5     0        +10.1     0        0      15,209
Sign-off run 5   89234b3 188        sign-off, stopped
CI run 1         2aeff37 188        CI, 26 of 28 passed     +1.5     0        +10.1     0        0      15,209
Sign-off run 6   2aeff37 188        sign-off, PASS          +10.3    0        +8.0               0      15,209
Correlation 1    12aa0cb 188        timing correlation      +1.5     0        +10.1     0        0      15,140
Chains run 1     62b932d 188        bench, chains 1 to 40                                               (seeds 8, 20, 33, 36 fail: bench bound)
Power run 1      62b932d 188        power by group, 1.1     +10.3                                       190.6 mW at TT beside 218.4 mW
Clock tree run 2 5e73c41 188        clock tree              -47.1    -60,136  +10.1                     lclk spread 58.8 ps
Clock tree run 3 5ba1aac 188        clock tree              -36.5    -31,132  +10.1                     lclk spread 47.8 ps
Clock tree run 4 working 188        clock tree                                                          lclk to 414.0 ps
Clock tree run 5 59a1957 188        clock tree              -39.5    -42,193  +3.0                      lclk spread 38.9 ps
Clock tree run 6 30f9f70 188        clock tree              -33.0    -1,489   +9.3                      lclk spread 47.4 ps
Routing run 17   30f9f70 188        detailed route, stopped -84.6    -2,239   +10.0     0        16,870
Power run 2      30f9f70 188        power by group, 1.2                                                 167.8 mW at TT, global routes
Clock tree run 7 0673720 188        clock tree              -35.2    -2,077   +10.0                     lclk spread 47.4 ps
Routing run 18   0673720 188        GDS                     -94.5    -911     +10.3     0        0      15,989
Power run 3      0673720 188        power by group, 1.2                                                 167.5 mW at TT, extracted
Pins run 1       0673720 188        LEF against 1.1                                                     1,251 pins equal
Sign-off run 7   44ff804 188        power and goals only                                                195.5 mW on Routing run 18
Routing run 19   7463828 188        detailed route, stopped -54.3    -12,398  +4.1      0        13,456
Routing run 21   c8afac5 188        detailed route, stopped -135.9   -43,362  +3.7      0                15,530 (not in main)
CI run 2         44ff804 188        CI, passed                                                          4,884 s from nothing
Routing run 20   8c5dd0b 188        GDS                     -0.1     -0.1     +10.3     0        0      15,990
Sign-off run 8   66df2ed 188        sign-off, stopped       -4.2     -4.2     +8.8               0      15,990
Correlation 2    66df2ed 188        timing correlation      -0.1     -0.1     +10.3              0      15,990 (sign-off SPEF: -4.6)
Routing run 22   0007bfb 188        GDS                     +4.0     0        +10.3     0        0      15,993
Sign-off run 9   7e50f2f 188        slack, electrical, rtl  +1.0     0        +8.8               0      15,993
Sign-off run 10  51d7e50 188        sign-off, PASS          +1.0     0        +8.8               0      15,993 (195.64 mW)
Routing run 23   working 188        GDS (B)                 -135.4   -777     +10.7     0        0      15,766 (1.3 RTL)
Routing run 24   a45e7d9 188        final (estimate)        -91.6    -3,376   +6.0      0        8,175  15,771 (1.3 RTL)
Sign-off run 11  0563e5d 188        gatesim on synth.v                                                  12 bench runs pass on synth.v
Sign-off run 12  working 188        sign-off but DRC, LVS   -121.0   -435     +4.0               0      15,766 (190.95 mW)
Sign-off run 13  0563e5d 188        make check                                                          bench 0.988, mutants 26 of 30
Routing run 25   f0c1eb9 188        GDS                     -109.7   -1,304   +8.8      0        0      16,089 (1.3 RTL, 5 repairs)
Sign-off run 14  f0c1eb9 188        sign-off in two parts   -85.5    -739     -6.1               0      16,089 (194.95 mW)
Routing run 26   205716f 188        GDS (ECO stages on 25)  -12.1    -47      +10.0     0        0      16,146 (1.3 RTL, 5 repairs)
Sign-off run 15  a86a5b4 188        make signoff            -11.7    -16      +8.6               0      16,146 (195.56 mW)
Routing run 27   0d5f9d9 188        GDS (A, new die)        +1.5     0        +10.3     0        0      16,059 (lclk 76.3 ps)
Routing run 27   e27f92f 188        GDS (B, skew stage)     +4.0     0        +10.0     0        0      16,033 (lclk 63.0 ps)
Routing run 27   f2237b0 188        skew stage (C), stopped -137.9   -299     +2.1               0      15,949 (lclk 60.6 ps)
Routing run 27   b759f22 188        skew stage (D), stopped -19.1    -63      +10.4     0        33     16,066 (lclk 56.7 ps)
Sign-off run 16  89ce7d6 188        sign-off, PASS          +4.9     0        +7.0               0      16,033 (193.18 mW)
================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================

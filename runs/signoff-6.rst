Sign-off run 6: release 1.1 from a clean clone
==============================================

This is ``make signoff`` (``signoff run signoff/rob.toml -j 4 --record``) in
the clean clone of commit 2aeff37 in which CI run 1 had built everything
from committed files with an empty home folder: synthesis of the 1.1 RTL,
release 1.0 from its own sources, and the ECO (ECO run 4's layout, equal to
it byte for byte). make found every stage up to date and ran the sign-off
alone, which took 104 minutes and ended::

    SIGNOFF PASS rob: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off run 5, the same command in the working tree on the same layout, was
killed 43 minutes in when the machine ran out of memory with other runs
beside it; every check it had finished had passed.

================================ ========================= =========================
Figure                           Sign-off run 4            Sign-off run 6
                                 (release 1.0)             (release 1.1)
================================ ========================= =========================
setup at SS, func                +10.4 ps                  +10.3 ps
hold, worst of all               +8.2 ps at FF, shift      +8.0 ps at FF, shift
hold at FF, func                 +8.9 ps                   +8.9 ps
frozen against release 1.0                                 484 cells added, 0 removed,
                                                           0 resized, 0 moved
                                                           1,108 nets rerouted
LVS                              no short or open          no short or open
routing                          no violation              no violation
IR drop, VDD                     2.63%                     2.63%
power on the workload            218.2 mW                  218.4 mW
cell area                        15,140 um2                15,209 um2
responses per lclk cycle         0.9878                    0.9862
mutants, all / control           not recorded here         93.3% / 90.0%
coverage, lines / branches       not recorded here         100% / 97.6%
================================ ========================= =========================

The frozen check passes placement, ports, pins, pin order and outline
against the DEF of release 1.0, and the clock tree with its 97 new
registers listed by name. The DRC deck ran on 96 of the die's 480 windows,
with its markers only in the 16 rules that stock blocks break. Memory in use
on the machine, sampled every 20 s, reached 38.0 GB. ``runs/signoff.csv``
holds this run's figures, as the command wrote them.

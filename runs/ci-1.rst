CI run 1: ``.ci/run`` of release 1.1 from a clean clone
=======================================================

``.ci/run`` ran in a clean clone of commit 2aeff37 with an empty home folder
(``env -i`` with only PATH, HOME, FLOW_HOME, PDK_ROOT, PYTHON_EXE and LANG
set), with nothing else on the machine but light work. It built everything
from committed files: synthesis of the 1.1 RTL, release 1.0 from its own
sources through fill and extraction, the ECO, and the checks of the final
database. It took 70 minutes and ended::

    CI took 70 min
    FAIL equivalence of the releases
    FAIL equivalence of the releases, bad input
    26 passed, 2 failed

The final DEF of the clean clone is byte for byte that of ECO run 4 in the
working tree (sha256 dc5f2538...), and its ECO report gives the same
figures: 484 cells added, none removed, resized or moved, 626 nets rerouted,
and the same slack in every row.

The two failures came from the lanes themselves. The equivalence lane gives
make a netlist folder of its own on the command line (``CHECKS_DIR``), which
make passes on to the sub-make that writes release 1.0's netlist, so both
netlists were written to one folder under one name, and the release 1.0
netlist was not where the proof looked for it. The sub-make now gets release
1.0's own folder (commit following 2aeff37). Both targets then ran again on
the same database with the lane's setting: ``equiv-release`` was equivalent
and ``equiv-release-bad`` found the releases unequal, as it should. The CI
was not run again from nothing after that change.

Where the time goes
-------------------

Times are wall-clock seconds from the start of the run. The layout lane runs
at 8 threads, and one lane of 4 threads runs beside it.

============================================= ======== ===============================
Step                                          Took     Lane
============================================= ======== ===============================
synthesis of release 1.1                      22 s     layout
release 1.0 placement, placed timing          107 s    layout
release 1.0 clock trees                       364 s    layout
release 1.0 global route                      259 s    layout
release 1.0 detailed route and repair stage   2,274 s  layout
release 1.0 fill and extraction               76 s     layout
ECO patch, route and repair stage             367 s    layout
ECO fill and extraction                       77 s     layout
bench, coverage and mutants                   1,294 s  side, beside the layout
equivalence, early checks, placement checks   597 s    side, beside the layout
equivalence of the final netlist and releases 116 s    lane beside the GDS
own checks                                    210 s    lane beside the GDS
GDS, ECO report, hold report, views           683 s    layout
============================================= ======== ===============================

The side lane ended at 1,891 s, during the detailed route, so everything but
the layout itself runs in its shadow. The release 1.0 layout is 52 of the 70
minutes, and its detailed route alone 38. That route repeats the released
layout only at its own thread count, so it cannot be given more threads, and
it is the floor of a CI run from nothing on this machine. The specification's
aim of about 30 minutes is missed by the layout of release 1.0 alone. The
hand-off views (400 s) are the last step; in a lane of their own beside the
GDS they would save about 5 minutes, which was not tried.

Not checked
-----------

The CI run was not repeated from nothing after the fix of the equivalence
lane. Memory in use on the machine, sampled every 20 s, peaked at 27.9 GB,
eight minutes in, while the bench and mutants ran beside the clock trees and
a run of the hand-off views of the working tree was also on the machine; the
run's own share was not measured apart.

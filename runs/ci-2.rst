CI run 2: ``.ci/run`` of commit 44ff804 from a clean checkout
=============================================================

This is the CI service's run of ``.ci/run`` from a clean checkout of main at
commit 44ff804, with an empty home folder, after the change that left one
layout in the build (release 1.0 is no longer rebuilt). It passed and took
4,884 s (81.4 minutes), against 70 minutes for CI run 1, which rebuilt
release 1.0 but ran its layout from an older, faster route. The service
keeps no log of a run that passed, so the time of each lane was not read;
the layout stages alone took about 73 minutes in the working tree (Routing
run 18: detailed route 32, repair stage 19, tree stage 10), which bounds
the run.

The specification's aim for CI is about 30 minutes. A CI from nothing runs
the whole layout, and detailed routing and its repair take over 50 minutes
at 8 threads on the crowded strip between the macro rows, so the aim is not
met; it would need a layout that routes faster or a CI that starts from a
stored routed database, which the project does not do, since every result rebuilds from
committed files.

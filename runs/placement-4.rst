Placement run 4: the CI placement on the new floorplan
======================================================

This is the placement that CI makes from a clean checkout of commit 1b1131f,
the first with the floorplan of Routing run 2 (FIFO row on a channel along
the south edge, a 48 um south band, the link memory at the east end of the
north band with the release cluster and the release engine fenced beside
it). It ran with an empty home folder, as CI runs it.

================ ==================== ====================
Figure           Placement run 3      Placement run 4
================ ==================== ====================
core (um)        307.2 x 137.2        307.2 x 137.2
die ratio        2.2019               2.2019
starting util.   62.06%               62.06%
placed util.     67.6%                68.2%
lclk WNS (ps)    -21.7                -5.4
lclk TNS (ps)    -51.3                -10.1
nclk WNS (ps)    +28.1                +17.4
release decision +14.4                +12.5
================ ==================== ====================

lclk misses by 5.4 ps with ideal clocks, inside the placement target of
-32 ps, on the path from the tracker's ``a2_tag_group`` into the pending
vector ``u_core.u_depcheck.pending_q``. The item stays in the pending list
with this figure.

The same CI run passed all ten of its steps in 18 minutes: the test command
(lock, design, the eleven bench runs, coverage and mutants), synthesis, the
equivalence proofs of the synthesized and the placed netlists and their bad
inputs, placement, the early sign-off run on the placed DEF, the placement
and macro checks, placed timing against the pending list, and the floorplan
check (12 of 12).

.. image:: placement-4.png

Not run: clock trees, routing and sign-off on this placement; Routing run 2
took the same floorplan to global route.

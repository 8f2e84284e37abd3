Placement run 3: the CI placement at commit 4bd8b05
===================================================

This is the placement that CI makes from a clean checkout of commit 4bd8b05,
run here with an empty home folder as CI runs it. Two changes separate it
from Placement run 2: the link memory now stands over the FIFO channel
nearest mid-width (Routing run 1 gives the reason), with the release cluster
beside it, and the release engine's credit gap request (Bench run 1) adds a
few gates to the credit path.

================ ==================== ====================
Figure           Placement run 2      Placement run 3
================ ==================== ====================
core (um)        307.3 x 137.4        307.2 x 137.2
die ratio        2.1981               2.2019
starting util.   61.96%               62.06%
placed util.     68%                  67.6%
lclk WNS (ps)    +9.2                 -21.7
nclk WNS (ps)    +21.7                +28.1
release decision +17.2                +14.4
================ ==================== ====================

lclk now misses by 21.7 ps, inside the placement target of -32 ps but
negative, so the item stands in the pending list. The path runs from the
release engine's forward flag, a scan flop of the smallest size that drives
12.8 fF with a 127 ps slew, through the read-address choice into the link
memory's read address, whose setup is 50 ps::

    u_core.u_release.forward_valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  115.0  115.0 v
    ...
    u_core.u_link_mem.u_ram/raddr_in[1] (fakeregfile_128x64)                 591.7 v
    library setup time                                                 -50.0  570.0
    slack (VIOLATED)                                                          -21.7

Setup repair left the flop at its smallest size; a larger flop alone would
take back most of the 115 ps clock-to-output. We leave it for the timing
repair after the clock tree, which sees the same path.

The CI run passed the bench with mutants, synthesis, placement, the early
sign-off run on the placed DEF, the placement and macro checks and the
floorplan check (12 of 12), and failed only the placed timing step on this
item before it was listed. The whole run took 16 minutes.

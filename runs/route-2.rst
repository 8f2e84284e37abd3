Routing run 2: horizontal room over the macro rows
==================================================

Routing run 1 left rob with 520 overflowed gcell edges after repair on the
global routes, setup at -491.4 ps and detailed routing stuck at 88,067
violations. This study changed the floorplan only, on the same 79,953-cell
netlist of 188 slots, and judged each variant at global route after repair
(``make place``, ``make cts``, ``make route-global`` at 8 threads, about 8
minutes a variant). Core size, outline, utilization, pin order and the
orientation rules are unchanged. Variant B is the one we propose.

Cause
-----

Two facts from the macro views explain most of Routing run 1. The FIFO
macro has its 64 ``rdata_out`` pins in the lowest 6 um of its 28 um west
edge, and all 576 read bits run west to the NoC side. With the FIFO row
flush on the south edge those bits had to climb the 10 um channels and
then cross FIFO macro 0 on M6, the only horizontal layer over a macro. The
buffer macros have their 256 ``rd_out`` pins in the lowest 12.3 um and
``wd_in`` from 19.5 to 31.8 um, so the 2,048 read bits of the four banks and
the 512-bit write broadcast also leave their channels at the bottom of the
buffer row, into the 6 um strip above the FIFO row. Those three streams met
at the west end of the FIFO row, and the tiles from x = 90 to 120 um south
of y = 40 um held 336 of the 520 edges.

The link memory at mid-width blocked M1 to M4 over 34 of the north band's
56 um in the column that carries the most east-west traffic, and the
release engine, which reads it every cycle, sat 125 um away at the east edge
because nothing held it near.

Fix
---

Variant B makes three changes:

- The FIFO row stands on a 5.4 um channel (20 rows) along the south edge,
  so the read bits can run west under the row on M2 and M4. Cells may sit
  in that channel, so the read registers land under their macros and long
  read nets can be buffered.
- The south band grows from 34 to 48 um. With the channel under the FIFO
  row, the strip between the FIFO row and the buffer row is 14.7 um instead
  of 6 um. The north band shrinks from 56 to 42.3 um.
- The link memory moves to the east end of the north band (R0, pins west),
  where no traffic crosses it, with the release cluster west of its pin
  channel as before. The release engine (6,688 cells, 942.6 um2) is fenced
  in a 44.6 x 42.3 um box west of the cluster at the flow's fence density of
  0.5. The east ring pins move above the link memory (y = 131.8 to
  139.3 um, 0.160 um pitch).

==================== ========================== ==========================
Item                 Routing run 1              Variant B
==================== ========================== ==========================
FIFO row             y 2.16 to 30.16 um         y 7.58 to 35.58 um
strip above it       6.0 um                     14.7 um
buffer row           y 36.19 to 82.99 um        y 50.26 to 97.06 um
north band           56.3 um                    42.3 um
link memory          x 162.2, on the buffer row x 301.0, on the buffer row
release cluster      x 143.0 to 159.2 um        x 281.9 to 298.0 um
release engine       not fenced                 x 237.3 to 281.9 um
==================== ========================== ==========================

The keep-outs of the FIFO channels now take the placed macro boxes.
Off the die edge ``place_macro`` puts the FIFO macros 24 nm above the row
that they are asked for, and a keep-out drawn from the requested row missed
the top of its macros, which the floorplan check failed (keep_outs, all nine
FIFO macros).

Variants
--------

- A: FIFO row on a 5.4 um channel kept free of cells, south band 44 um, link
  memory at the east end of the north band, release engine not fenced.
- B: as described above.
- C: as B, with the link memory and release cluster in the south-east corner
  under the buffer row, the release engine fenced at the east edge of the
  north band, and the south band at 44 um.
- D: B with the south band at 46 um.

We ran B twice. The first run had the keep-out fault and the second has the
fix, and both placed the design identically (the same placed slacks to
0.1 ps). The clock tree and repair then gave -134.4 and -69.5 ps, and 2 and
15 edges, so single runs differ by about 65 ps and 15 edges from these two
stages alone. Smaller differences between variants below are not
significant.

Results
-------

Global routes after repair, slow corner for setup. The hold column gives the
worst hold slack over all six scenes. Insertion and spread are the lclk
registers' mean and spread at the slow corner on the global routes. Placed
lclk is the placed timing (target -32 ps):

==================== ======== =========== ========== ========= ========== ============== ==========
Run                  Overflow WNS (ps)    TNS (ns)   Hold (ps) Hold cells lclk (ps)      Placed lclk
==================== ======== =========== ========== ========= ========== ============== ==========
Routing run 1        520      -491.4      -98.3      -21.4     3.65%      392.6 / 74.1   -21.7 (1)
A                    2        -411.9      -59.3      +10.1     4.64%      347.7 / 35.1   -37.7
B, first run         2        -134.4      -2.3       +5.4      3.70%      365.8 / 59.7   -5.4
B                    15       -69.5       -1.8       +5.7      4.45%      366.5 / 63.1   -5.4
C                    734      -380.4      -85.9      -0.0      5.21%      412.7 / 109.2  -5.7
D                    15       -256.6      -50.6      -81.8     2.88%      373.7 / 102.9  -25.8
==================== ======== =========== ========== ========= ========== ============== ==========

(1) Placement run 3, the placement behind Routing run 1.

Wire length. The stage does not log the router's wire length, so we routed
the repaired databases of Routing run 1 and variant B once more from scratch
with the same layers. Routing run 1 gave 1,881,363 um with 218 overflowed
edges, and B gave 1,905,334 um with 6. Against the legalizer's half-perimeter
after repair (1.079 m and 1.297 m) that is a detour factor of 1.74 and 1.47.
A, C and D have half-perimeters of 1.209, 1.292 and 1.294 m and no second
routing.

B at the slow corner after repair, with no overflow left outside one tile
column::

    scene           setup_wns    setup_tns   hold_wns     hold_tns
    func_slow           -69.5      -1789.2       20.2          0.0
    func_typical         -1.6         -1.6       12.5          0.0
    func_fast            29.7          0.0        5.7          0.0

Its worst paths are all short of 70 ps, and one is the port path that
Placement run 1 already lists:

=========================================================== ==========
Path                                                        Slack (ps)
=========================================================== ==========
``c3_match[165]`` to ``c4_pred_pending`` (release decision) -69.5
buffer bank 0 to ``c6_data[402]``                           -63.6
buffer bank 3 to ``c6_data[58]``                            -61.5
``owed_q[5]`` to ``c3_match[103]``                          -53.7
``noc_rsp_ready`` to the FIFO read clock gate               -43.5
=========================================================== ==========

Congestion
----------

Routing run 1 overflowed at the west end of the FIFO row and in the link
memory column, as its record shows.

In A one of the 2 edges is west of FIFO macro 0, and the router still
reports up to 152% of what detailed routing can fill over bank 1 (101.5,
55.9 um).
Timing was poor for two reasons. Read nets through the cell-free channel
could not be buffered (FIFO macro 8's ``rdata_out[0]`` drove 67.8 fF, and
nclk missed by 158 ps). The release engine went to the west edges of both
bands, so the first routes' worst path ran from ``walk_after_q`` to the
link memory at -309.6 ps.

In B the 15 edges are all in the tiles at x = 90 to 100 um and y = 10 to
40 um, at the west mouth of the FIFO row, where the read data and the strip
turn into the NoC side. The router's note puts the densest spot at the top
of the release cluster::

    [WARNING GRT-9012] 34% of the die asks for more than detailed routing can fill,
    up to 155% near (290.7, 112.9) um. With 52797 tracks over 115% and 0 gcell edges
    short of free tracks (1.2 tracks a crowded gcell), such dies close or stay open ...

In C the west end of the FIFO row overflowed again (734 edges, 229 in the
tile at x = 100 um, y = 10 um, 188% near (100.3, 12.5) um), and the router
judged that die unlikely to close. Its worst paths were the CAM compare
(``c2_tag[11]`` to ``c3_match[85]``, -380.4 ps) and the tracker's tag group
(-362.2 ps), and the lclk tree spread to 109 ps. In D the 15 edges are in the
same tiles as in B, the densest spot is at the link memory's pin edge
(160% near (301.0, 110.6) um), and hold failed after repair.

The picture shows the placement of B, with the units in the colors of
Placement run 1. The release engine (magenta) and the release cluster
(cyan) stand in the north-east corner beside the link memory, and the
output stage and FIFO read side (red) fill the strip and the channel
under the FIFO row. Slot table cells (yellow) fill both ends of the south
band.

.. image:: route-2.png

What is left
------------

- lclk spread on the global routes is 63.1 ps in B, over the specification's
  60 ps (41.0 ps at the clock tree stage). In the first run of B the skew report's
  latest clock was that of the release cluster's ``cand_valid_q`` (426 ps),
  in the north-east corner, far from the lclk mux.
- The release decision and the bank-to-``c6_data`` paths miss by 55 to
  70 ps. ``noc_rsp_ready`` misses by 43.5 ps and needs the port register
  that Placement run 1 suggests.
- The router expects about a third of the die to be hard for detailed
  routing. Only a detailed route can tell whether B closes.
- Variant B is now the flow's floorplan, and the specification's Floorplan
  section describes it.

Not run
-------

No detailed routing or sign-off run was made on any variant. The early
sign-off run and CI ran on B once it became the flow's floorplan (Placement
run 4). The floorplan check (``make floorplan-check``, 12 of 12 items) ran
and passed on B only. A, C and D carried the keep-out fault and were not
checked. Hold cells were counted, but the spread and insertion of nclk were
not judged beyond the table's runs. Every slack through a macro rests on
typical-only views and is an estimate, and every figure above rests on
global routes, not on extraction.

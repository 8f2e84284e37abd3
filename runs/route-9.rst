Routing runs 9 to 11: the west end of the FIFO row
===================================================

Routing run 8 B routed to 24 violations with the floorplan of Routing run 4,
the macro pins on the tracks and the old power grid. These runs add the
72 nm spacing between macros back to back and the lighter FIFO grid (M5 as
in the core, M6 and M7 every 4.32 um over each FIFO macro), and then move
the FIFO row. Runs with a B ran the same flow with the old grid, in a second
work tree at 6 threads; the others ran at 8 threads. The RTL is that of
commit 083db9e throughout, and the flow of Routing run 10 is that of commit
952ae89.

================================ ========== ========== ========== ========== ==========
Stage                            Run 9      Run 9 B    Run 10     Run 10 B   Run 11
================================ ========== ========== ========== ========== ==========
FIFO row                         run 4      run 4      west       west       west, high
power grid                       FIFO grid  old        FIFO grid  old        FIFO grid
clock trees, setup (ps)          -39.0      -37.4      -33.5      -34.9      -36.3
global route, setup (ps)         -114.3     -91.9      -72.7      -104.0     -82.0
detailed route                   8,578      7,020      40         0          1,225
repair stage                     6,633      5,314      23         0          stopped
setup after repair (ps)          broken     broken     -49.0      -130.0
hold after repair (ps)           broken     broken     +9.4       +10.4
================================ ========== ========== ========== ========== ==========

"Broken" means that extraction went on past so many shorts and opens that
the slacks say nothing.

The west end of the FIFO row
----------------------------

With the macro spacing, the FIFO row of Routing run 4 moved 1.8 um east
(each macro now takes the first spot on the grids at or east of where it is
asked for, so that no pin channel gets narrower than asked). Both runs 9
then failed detailed routing with 7,000 to 8,600 violations, nearly all at
the west end of the FIFO row and under the second buffer channel. Routing
runs 6 and 8 had failed at the same places. The FIFO pairs' pin channels
there opened straight under the buffer row's pin channels: the channel
between FIFO 0 and FIFO 1 under the buffer's second channel, and that
between FIFO 6 and FIFO 7 under its third. The buffer's read and write data
and the FIFO's write data then met in the strip between the rows, and in
four of five runs detailed routing could not close there.

The FIFO row now stands so that its first two pairs' back-to-back joint lies
2.5 um west of the middle of the buffer row's second channel, which puts the
second and third buffer channels over FIFO macros, with 0.9 um to the next
FIFO channel at their tight ends (Routing run 10). Both runs 10 routed: with
the old grid to no violation at all, with the FIFO grid to 23, all in the
channel under FIFO 0 and at its north-west corner (x 80 to 100 um), where
every FIFO macro's read data pass west to the NoC pins, whose stretch of the
south edge is now 12 um shorter (pitch 0.148 um). Routing run 11 made the
channel under the row 1.1 um taller, taking it from the strip above, and
failed with 1,225 violations in the strip.

The grid at global route
------------------------

Runs 10 and 10 B differ only in the grid, so they show what the FIFO grid
costs the router. Both global routes had no overflowed edge, none at the
buffer row's channels:

================================ ============= =============
Global route                     Run 10        Run 10 B
================================ ============= =============
grid                             FIFO grid     old
tracks asked over 115%           16,635        7,938
densest spot                     144% at       147% at
                                 (122.0, 46.7) (92.3, 47.9)
setup at SS (ps)                 -72.7         -104.0
detailed route                   40            0
================================ ============= =============

The FIFO grid doubles the crowded tracks and leaves the router its 23
violations at the row's west end; where the extra crowded tracks lie was not
mapped. Setup at global route varies more between placements than between the
grids.

Setup
-----

Moving the row west lengthened the longest read paths of the buffer: bank 3
at the east end reads data that go to the output stage's registers at
FIFO 0. Routing run 10 misses by 49.0 ps on them and Routing run 10 B by
130 ps; in Routing run 8 B, with the row where Routing run 4 had it, they met.
The worst path of Routing run 10::

    u_core.u_buffer.g_bank[3].u_ram.u_low/clk     arrives 336.4 ps, +25.8 ps over the lclk mean
    u_core.u_buffer.g_bank[3].u_ram.u_low/rd_out  clock-to-output 240 ps into a long wire
    u_core.u_output_stage.c6_data[109]            slack -49.0 ps (SS, func)

The repair stage took one round and then undid the next, since most of its
cells could not be routed in the crowded strip. The release decision met
(+3.8 ps) and the link memory's read path met (+50.1 ps).

================================ ==========================================
Figure, Routing run 10           Value
================================ ==========================================
standard cells                   106,023, 15,221.8 um2
hold buffers                     6,143, 508.4 um2, 3.34% of cell area
SLVT share                       23.06% of the cells
port buffers                     61
lclk at SS                       mean 310.5 ps, spread 37.4 ps
nclk at SS                       mean 217.8 ps, spread 16.7 ps
router                           23 violations, no antenna fault, none unrouted
setup / hold (SS / FF)           -49.0 ps / +9.4 ps
stage times (8 threads)          trees 191 s, global route 100 s, detailed
                                 route 1,449 s, repair 1,722 s
================================ ==========================================

The flow of Routing run 10 is the one signed off in Sign-off run 3. Its two
open items, the 23 violations and setup at the buffer's far bank, pull in
opposite directions along the FIFO row: the row at the centre of the buffer
row meets setup and puts pin channels under each other; the row moved west
routes and misses setup. A register stage between each buffer bank and the
output stage would cut the path in two, but it changes the RTL's pipeline,
which is frozen, and was not tried.

Not checked
-----------

Routing runs 9, 9 B and 11 were stopped after their detailed routes.
Routing run 10 B was taken through GDS but not signed off. The layout picture
of Routing run 10 is in Sign-off run 3's record.

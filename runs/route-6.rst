Routing runs 6 to 8: macro pins on the tracks, and the FIFO grid
=================================================================

Routing run 4 left 347 router violations, 303 of them at the link memory's
pins, and the static drop at the FIFO macros was 9.7% (Sign-off run 2). These
runs put every macro's pins on the routing tracks, keep the router's vias off
the link memory's pins, buffer the 59 ports that met logic directly, and try
a power grid of its own over the FIFO row. The RTL is the frozen one of
commit 083db9e, the die the fixed 313.416 x 142.560 um of the RTL freeze, and
every run went from the synthesized netlist at 6 or 8 threads.

Pins against the tracks
-----------------------

The macros' signal pins are 24 nm (FIFO and link memory) or 36 nm (buffer)
deep squares on M4 at the pin edge, their centres 12 nm above an M4 track
in the macro's own frame and 12 nm (18 nm in the buffer) from the edge. The
offsets below are those of each pin centre from the nearest M4 track (in y)
and M5 track (in x), the same for every pin of a macro:

==================== ==== ================= =================
Macro                     Routing run 4     Routing run 8 B
-------------------- ---- ----------------- -----------------
name                 mirr M5 x / M4 y (nm)  M5 x / M4 y (nm)
==================== ==== ================= =================
buffer bank 0 high   MY   +4 / 0            0 / 0
buffer bank 0 low         -12 / 0           0 / 0
buffer bank 1 high   MY   -14 / 0           0 / 0
buffer bank 1 low         +18 / 0           0 / 0
buffer bank 2 high   MY   +16 / 0           0 / 0
buffer bank 2 low         0 / 0             0 / 0
buffer bank 3 high   MY   -2 / 0            0 / 0
buffer bank 3 low         -18 / 0           0 / 0
link memory               +6 / 0            0 / 0
FIFO 0               MY   +14 / 0           0 / 0
FIFO 1                    +6 / 0            0 / 0
FIFO 2               MY   +8 / 0            0 / 0
FIFO 3                    0 / 0             0 / 0
FIFO 4               MY   +2 / 0            0 / 0
FIFO 5                    -6 / 0            0 / 0
FIFO 6               MY   -4 / 0            0 / 0
FIFO 7                    -12 / 0           0 / 0
FIFO 8               MY   -10 / 0           0 / 0
==================== ==== ================= =================

In Routing run 4 every macro stood on the M4 tracks, but only FIFO 3 and
buffer bank 2 low had their pins on the M5 tracks too. Those two had no
router violation at their edges after the repair stage, while the five
others with violations there were 8 to 16 nm off. The floorplan now places
each macro on the first spot of the site grid (0.054 um) that also puts its
pins on both track grids; the floorplan stage stops if any pin is off a
track, and prints each macro's offsets.

Routing run 4 showed what went wrong at the link memory. A pin reached by a
via from M5 gets an M4 patch for the layer's least area of 0.002 um2, 50 nm
long, which the router laid east into the macro, where the abstract starts
its 96 nm supply stripes 48 nm inside the edge. The patch ran into a stripe
or came within its spacing, so the router counted a short or a spacing
fault, and the GDS carried the short into LVS. Pins reached along their own
M4 track from the west had no fault. Routing run 6 showed that on-track
pins alone do not mend this (300 violations at the link memory's pins, the
same patches), so the floorplan now puts an M5 obstruction 0.1 um wide over
the link memory's pin column, which keeps every via off its pins.

=========================== ============ ============ ============ ============ ============
Stage                       Run 4        Run 6        Run 7        Run 8        Run 8 B
=========================== ============ ============ ============ ============ ============
bands                       as built     row grid     row grid     as run 4     as run 4
FIFO grid                   none         none         first        first        none
port buffers                none         63           68           58           67
placed lclk (ps, ideal)     +16.3        +5.3         -13.5        -42.0        -94.3
clock trees, setup (ps)     -7.0         -31.0        -38.0        -38.6        -53.0
global route, setup (ps)    -59.2        -25.5        -91.7        -17.9        -69.2
detailed route              916          5,408                     1,850        24
repair stage                347, +0.5    3,096                     stopped      24, +4.1
link memory pin faults      303          300                       0            0
=========================== ============ ============ ============ ============ ============

Routing run 6 also moved the FIFO and buffer rows onto the grid where rows
and M4 tracks meet (2.16 um in y). The FIFO row went down 1.1 um, which
narrowed the channel under it from 5.4 to 4.3 um. Detailed routing then left
5,408 violations, 3,841 of them at the west end of the FIFO row (x 80 to
120 um, the strip over FIFO 0 and the channel under it), and the repair
stage stopped at 3,096 with the route far from closing. The rows went back
to the heights of Routing run 4, where the macros stand on the M4 tracks up
to 24 nm above a row edge, inside their halo.

Routing run 8 B is the floorplan of Routing run 4 with the pins on the
tracks, the obstruction at the link memory and the port buffers. Its
detailed route ended at 24 violations, none at a macro's pins, and the
repair stage met setup (+4.1 ps) with hold at +7.0 ps at FF. All 24 lie
between macros standing back to back, 8 nm (FIFO) and 16 nm (buffer) apart:
their obstructions cover M1 to M4, so the router counts a spacing fault on
every layer between them. The macros now keep the M4 spacing to wide metal,
72 nm, between them.

The placed slack moves by tens of ps between runs with the same floorplan,
as Routing run 2 already showed, and the repair stages make it up.

The FIFO grid
-------------

The grid estimates below come from the router's own grid analysis on the
placement of Routing run 4, with each instance charged the power that Sign-off
run 2 gave it and the M9 straps as sources. With the grid of Routing run 4 it
gave 10.3% on VDD and 9.2% on VSS (sign-off: 9.7% and 7.9%), so it reads a
little high.

================================================= ========== ========== ============
Grid                                              VDD        VSS        FIFO macros
================================================= ========== ========== ============
Routing run 4                                     10.3%      9.2%       72 mV
M8 and M9 every 10.8 um                           8.5%       7.6%       60 mV
 and over each FIFO macro M5 0.216 um every 2.16,
 M6 every 4.32 and M7 every 4.32 um (first)       2.9%       2.6%       9 mV
 the same with M5 as in the core grid             2.9%       2.6%       13 mV
 the same with M7 every 8.64 um                   3.1%       3.3%       22 mV
================================================= ========== ========== ============

Once the FIFO macros are below about 20 mV, the worst drop is at the cells
near the clock roots, 20 mV, set by the rails. Routing runs 7 and 8 took the
first FIFO grid. In Routing run 8 its dense M5 straps took the vertical
tracks over FIFO 0 that the nets of the strip above it need, and 1,774 of the
1,850 violations lay at the west end of the FIFO row; the same floorplan
without the grid routed to 24 (Routing run 8 B). The flow now takes the
lighter grid with the core's M5 straps over the FIFO macros (Routing run 9).

Not checked
-----------

Routing runs 6, 7 and 8 were stopped once their course was clear, so they
have no extraction, GDS or sign-off. Routing run 8 B was not taken past the
repair stage, since the macro spacing changed the floorplan. The grid
estimates are the router's analysis, not sign-off's.

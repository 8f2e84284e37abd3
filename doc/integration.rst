Tongatapu-ROB integration notes
===============================

rob is a hard block of one level, and the die places sixteen of them, one
for each scale-up port. The link layer and the NoC both abut its south edge,
and every wide interface meets them there in their own pin order. The
register ring passes from slice to slice, entering rob on its west edge and
leaving on its east edge, and the test pins are on the north edge. We hand
over the GDS, the abstract, Liberty, the netlist, SPEF, the constraints of the
``func`` and ``shift`` modes and the pin-order file.

This is release 1.2 of rob, signed off by Sign-off run 10 on the layout of
Routing run 22. Release 1.2 gates the clocks of the slot rows, the walk
queue and the counter holding register (598 clock gates) and is laid out
anew, on release 1.1's die, macros and pins: its hand-off LEF equals
release 1.1's to the byte (Pins run 1). The paragraphs below were written
for release 1.1, which was release 1.0 (commit 7c0225e, Sign-off run 4)
with the read-only counter word ``SLOTS_PEAK`` added as an ECO (ECO run 4);
their figures are release 1.0's Routing run 14 unless a paragraph says
otherwise, and they have not yet been written again for release 1.2. The
outline, the pins, the pin order and the macros' places are the
same in both releases. Where a paragraph's figure differs, release 1.2's
is this table's:

Release 1.3 repairs four defects of release 1.2's RTL, which change what
the NoC side sees in two places. ``noc_desc_ready`` stays low while no slot
is left for the descriptors already taken and one more, so with every slot
reserved the port takes no descriptor of any class (Tongatapu-ROB
interface, Where requests meet). A handshake at the nclk edge where
``nrst_n`` arrives either completes or is not made for the whole block. The
layout of release 1.3 does not close yet (Routing run 23), so the views and
figures of this document are release 1.2's.

========================================== ===================================
Figure, release 1.2                        Value (run)
========================================== ===================================
setup at SS, func, flow's parasitics       +4.0 ps (Routing run 22)
setup at SS, func, sign-off                +1.0 ps (Sign-off run 10)
hold, worst, flow / sign-off               +10.3 ps at FF / +8.8 ps
lclk at SS, insertion and spread           315.2 to 356.3 ps, 41.0 ps
                                           (Routing run 22)
nclk at SS, insertion and spread           199.6 to 218.4 ps, 18.9 ps
                                           (Routing run 22)
standard cells, hold cells                 15,993.2 um2; 9,787 (4.86%)
                                           (Routing run 22)
power on the workload                      195.64 mW (Sign-off run 10)
IR drop, static                            2.52% VDD, 2.23% VSS
                                           (Sign-off run 10)
scan chains                                16 of 1,193 flops, 11 lockup
                                           latches
spare cells                                520 in 40 groups (Spare cells)
========================================== ===================================

Outline
-------

The die is a fixed figure of the flow's settings, so a later change of the
netlist moves neither the outline nor the pins. It was sized at the RTL
freeze, from the frozen netlist at a starting utilization of 62% with a 2.2:1
outline, and the specification's limits hold its area to 44,700 um2. The
origin is the south-west corner of the die.

======================== ================================== =====================
Figure                   Value                              Source
======================== ================================== =====================
die                      313.416 x 142.560 um, 44,680.6 um2 flow settings
outline                  2.1985:1, south edge long          flow settings
core                     309.096 x 138.240 um, 2.16 um      flow settings
                         inside every edge of the die
starting utilization     61.95%                             Routing run 14
placed utilization       70.3% of the core                  Routing run 14
standard cells           106,676 cells, 15,139.9 um2        Routing run 14
memory macros            18, 14,836.4 um2                   netlist
======================== ================================== =====================

The placed utilization is taken from the final DEF of Routing run 14 in the
same way as the floorplan check takes it, with the fillers left out.

The floorplan is built in three bands from south to north, because all wide
traffic leaves and returns through the south edge. The specification, section
Floorplan, gives the reasons. Positions are in die coordinates from Routing
run 14, whose macros and pins stand where those of Routing run 10 stood.

====== ================= ===================================================
Band   y (um)            Contents
====== ================= ===================================================
south  2.160 to 50.256   a 5.4 um channel along the edge, the FIFO row of
                         nine 64x64 macros (x 88.288 to 205.176, y 7.584
                         to 35.584) between the NoC pins to the west and
                         the link pins to the east, and above it a strip
                         with the port registers, the arrival stages and
                         the FIFO read side
middle 50.256 to 97.056  the buffer row, eight 64x256 macros in four
                         mirrored bank pairs across the whole core (x 2.204
                         to 309.676)
north  97.056 to 140.400 tracker and slot table, the ring node at the west
                         edge, and the link memory at the east end
                         (x 302.832 to 311.192, y 97.200 to 130.800) with
                         the release cluster and release engine fenced
                         west of it
====== ================= ===================================================

The FIFO row stands west of the middle of the south edge, so that the pin
channels of the buffer row open over FIFO macros and not over the FIFO row's
own pin channels. Where the two kinds of channel met, detailed routing failed
in the strip between the rows (record of Routing runs 9 to 11). No cell stands
in the channel under FIFO 0 (x 86.288 to 97.648 um) or in the first 4 um of
the strip over it, where the read data of every FIFO macro pass west
(record of Routing runs 12 to 15).

No macro is turned. Each is placed as drawn or mirrored about its vertical
axis, since the fins of a FinFET process run one way over the whole die.

Pins
----

Every signal pin is 24 nm wide and 84 nm deep, touches the die edge and is
centred on a routing track (48 nm pitch, the first track at 12 nm). Pins on
the south and north edges are on M5, and pins on the west and east edges on
M4. The pins of a group are spread evenly over the group's stretch of its
edge and then moved to the nearest track, so two neighbouring NoC pins, at a
mean pitch of 0.148 um, are 0.144 or 0.192 um apart.

========= ====== ===== ===== ====================== ==========
Group     Edge   Layer Pins  First to last pin (um) Mean pitch
                                                    (um)
========= ====== ===== ===== ====================== ==========
NoC       south  M5    582   x 2.22 to 88.19        0.148
link      south  M5    536   x 210.25 to 311.15     0.189
ring in   west   M4    49    y 97.50 to 139.98      0.885
ring out  east   M4    47    y 131.87 to 140.32     0.183
test      north  M5    35    x 6.59 to 306.83       8.831
========= ====== ===== ===== ====================== ==========

These are the pins of Routing runs 10 and 14, as their floorplan placed them
and as they stand in their final DEFs. The NoC pins take the south edge from x 2.16 um
to the FIFO row's west end at 88.27 um, and the link pins take it from 5 um
east of the row's east end, at 210.18 um, to 311.26 um. Between Routing runs
4 and 10 the FIFO row moved west, by 12.2 um at its west end and 10.6 um at
its east end, and the ends of both groups moved with it. The NoC pitch went
from 0.169 to 0.148 um and the link pitch from 0.169 to 0.189 um. The ring
and test pins did not move.

The order comes from the pin-order file, which a script of the flow writes.
The floorplan places the pins from it, and the floorplan check in CI compares
the placed pins with it. South and north groups run from west to east, west
and east groups from south to north.

========= =================================================================
Group     Order
========= =================================================================
NoC       ``noc_desc_valid``, ``noc_desc_tag[0]`` to ``[15]``,
          ``noc_desc_class[0]`` to ``[3]``, ``noc_desc_hash[0]`` to
          ``[23]``, ``noc_desc_ready``, ``noc_rsp_valid``,
          ``noc_rsp_tag[0]`` to ``[15]``, ``noc_rsp_status[0]`` to ``[3]``,
          ``noc_rsp_data[0]`` to ``[511]``, ``noc_rsp_ready``, ``nrst_n``,
          ``nclk``
link      ``lclk``, ``lrst_n``, ``lnk_rsp_credit``, ``lnk_rsp_valid``,
          ``lnk_rsp_tag[0]`` to ``[15]``, ``lnk_rsp_status[0]`` to ``[3]``,
          then the 512 data bits byte-interleaved by lane
ring in   ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``,
          ``ring_in_hop[0]`` to ``[3]``, ``ring_in_addr[0]`` to ``[7]``,
          ``ring_in_data[0]`` to ``[31]``, ``rrst_n``, ``rclk``
ring out  the same fields with ``ring_out_``, without reset and clock
test      ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[7]``, then
          ``scan_mode``, ``scan_en``, ``tclk``, then ``scan_in[8]``,
          ``scan_out[8]`` and so on to ``scan_out[15]``
========= =================================================================

The link's data come as eight lanes of 64 bits, lane ``l`` holding bits
``64l`` to ``64l+63``, and its pins take byte 0 of lanes 0 to 7 first, then
byte 1, and so on. The data pins therefore start with ``lnk_rsp_data[0]`` to
``[7]`` (byte 0 of lane 0), go on with ``[64]`` to ``[71]`` (byte 0 of lane
1) up to ``[448]`` to ``[455]``, continue with ``[8]`` to ``[15]``, and end
with ``lnk_rsp_data[511]``.

The clock pins sit with their groups. ``nclk`` is the easternmost NoC pin at
x = 88.19 um, ``lclk`` the westernmost link pin at x = 210.25 um, ``rclk`` the
northernmost west pin at y = 139.98 um and ``tclk`` is on the north edge at
x = 165.52 um (Routing runs 10 and 14).

Note that the two ring groups differ in length. The west group takes 42.5 um
of its edge, while the east group has only the 8.4 um of its edge above the
link memory. Two slices placed side by side therefore do not meet pin to
pin, and the ring between them needs a short route at the top level. Its
budget of 2.0 ns at 200 MHz leaves ample room for one.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid. Routing
runs 10 and 14 have 29 straps of each net, 1.6 um wide and 10.8 um apart, running
north to south over the core (y 2.15 to 140.41 um). The ``VDD`` straps are
centred at x 6.76, 17.56 and so on to 309.16 um, and each ``VSS`` strap lies
2.6 um west of its ``VDD`` strap, centre to centre (x 4.16 to 306.56 um). The
die feeds them from its bumps above M9. Sign-off holds every strap at the
supply over its whole length when it computes the drop, so the die's grid
should reach every one of them.

The grid of Routing runs 10 and 14, in um:

========= ====================== ====================== ====================
Layer     Core                   Over each FIFO macro   Over the buffer and
                                                        link memories
========= ====================== ====================== ====================
M1, M2    0.018 rails on every   none                   none
          row
M5        0.12 every 5.4         0.12 every 2.7         0.12 every 2.7
M6        0.288 every 10.8       0.288 every 4.32       as the core
M7        0.544 every 21.6       0.544 every 4.32,      as the core
                                 joined to M8
M8        1.6 every 10.8         as the core            as the core
M9        1.6 every 10.8, the    as the core            as the core
          supply pins
========= ====================== ====================== ====================

The layout of release 1.3 (Routing run 26) adds one M7 strap of each net at
x 78.5 to 79.7 um, from the south edge to y 29.2 um, with vias to the M6
stripes and the M8 mesh that it crosses. There the core's M6 stripes end
short of the westernmost FIFO macro's grid, and the rows between the M7
straps at x 68.4 um and the macro had drawn their current west along M6:
Sign-off run 14 measured 3.056% on ``VDD`` at (87.0, 19.2) um on Routing run
25, which lacks the straps.

The M5 straps over a macro land on its M4 supply pins. Over each FIFO macro
the grid's own M6 and M7 straps carry the macro's current straight up to the
M8 mesh, while the buffer and link memories hand theirs to the core's M6
straps. M8 and M9 carry no signals, and signals route on M1 to M7. The block
thus uses every layer up to M9, and no top-level wire can pass over it.

Routing run 4, on which Sign-off run 2 measured the drop, had the mesh at
21.6 um on M8 and M9 (15 straps of each net on M9), and its FIFO macros
shared the grid of the other memories. The grid of Routing run 10 halves the
mesh pitch and gives the FIFO macros straps of their own, to bring down the
drop at the FIFO row. The router's own grid analysis, on the placement of
Routing run 4 with the power of Sign-off run 2, estimated this grid at 2.9%
on ``VDD`` and 2.6% on ``VSS`` (record of Routing runs 6 to 8). That analysis
read 10.3% and 9.2% on the old grid where sign-off measured 9.73% and 7.93%,
so it is a guide only. Sign-off run 3 measured the grid of Routing run 10 at
2.76% (19.3 mV) on ``VDD`` and 2.46% (17.2 mV) on ``VSS``, both at cells just
west of FIFO 0. On the same grid, Sign-off run 4 measured Routing run 14 at
2.63% (18.4 mV) on ``VDD`` and 2.31% (16.2 mV) on ``VSS``, both at a leaf
buffer of the lclk tree at the east end of the north band (x 296.2, y 106.7
um).

Sign-off computes the power at TT over the steady window of the sustained
workload, with lclk at 640 ps and 0.9878 responses delivered per lclk cycle.
The parts below come from Sign-off runs 1 and 2, both on the layout of
Routing run 4. On Routing run 14 the total is 218.2 mW (Sign-off run 4),
whose parts were not taken apart.

============================================== ========== ==================
Part                                           Power (mW) Run
============================================== ========== ==================
cells and macros, by their Liberty             186.8      Sign-off runs 1, 2
of that, the 18 memory macros                  87.3       Sign-off runs 1, 2
of that, each FIFO macro (budget 1.0 mW)       8.5 to 8.8 Sign-off runs 1, 2
of that, leakage                               2.6        Sign-off run 2
the specification's macro power, which         29.8       Sign-off run 2
sign-off adds to each macro on top
total                                          216.6      Sign-off run 2
============================================== ========== ==================

At 0.7 V the 216.6 mW come to about 310 mA on each rail. The FIFO macros
take eight times their budget because their clock gates open on every access,
and the workload writes and reads the FIFO in most cycles, so the Liberty's
energy per clock edge is paid on both clocks nearly every cycle.

The specification gives rob 3% of the supply on each rail for its own static
drop, counted from its M9 pins down to the cells at this power. That is
21 mV at 0.7 V. Drops add across a hierarchy, so the die's bumps and its grid
down to rob's M9 pins must fit in whatever the die's budget leaves beyond
those 3%. Sign-off run 2 measured 9.73% (68.1 mV) on ``VDD`` at FIFO macro 1
and 7.93% (55.5 mV) on ``VSS`` at FIFO macro 8, on the grid of Routing run 4.
That grid took three times rob's share. The grid of Routing runs 10 and 14
keeps within it: 2.63% on ``VDD`` and 2.31% on ``VSS`` at 218.2 mW on
Routing run 14 (Sign-off run 4).

Clocks
------

Each functional clock passes a root mux, which selects ``tclk`` in shift
mode, and then gets its own tree of SLVT buffers. Every macro clock pin is
behind a clock gate that the tree builder balances with the registers
around it. The FIFO macros' write pins hang on the lclk tree and their read
pins on the nclk tree. The specification allows 60 ps of skew in each domain,
and at most 380 ps of insertion delay on lclk and nclk at SS.

Arrival at SS in Routing run 14, on the flow's extracted parasitics, taken as
the midpoint of the early and late arrivals. The mean is over the register
clock pins, and the range and skew are over the register and macro clock
pins:

======= =========== ========== ============ =========== =========
Clock   Frequency   Mean (ps)  Range (ps)   Skew (ps)   Limit
======= =========== ========== ============ =========== =========
lclk    1.5625 GHz  320.3      312.8 to     32.0        380 / 60
                               344.8
nclk    1.6 GHz     224.0      221.1 to     9.3         380 / 60
                               230.4
rclk    200 MHz     202.6      200.3 to     4.1         60 (skew)
                               204.5
tclk    100 MHz     not yet    not yet      not yet     none
                    measured   measured     measured    stated
======= =========== ========== ============ =========== =========

On lclk the clock pins of buffer banks 1 and 2, in the middle of the buffer
row, arrive 24.1 to 24.5 ps after the register mean, at the top of the range.
On nclk the read clock of FIFO macro 8 arrives last, 6.4 ps after the mean.

Mean arrival at the registers at each corner, on the flow's extracted
parasitics (Routing run 14):

======= ========= ========= =========
Clock   SS (ps)   TT (ps)   FF (ps)
======= ========= ========= =========
lclk    320.3     249.0     212.2
nclk    224.0     171.6     144.0
rclk    202.6     160.6     138.9
tclk    not yet   not yet   not yet
        measured  measured  measured
======= ========= ========= =========

The tclk rows are the shift mode, where ``tclk`` reaches every root through
the root muxes. The flow reports only the functional clocks, so tclk on
Routing run 14 was not read out of the sign-off reports. On the layout
of Routing run 4, Sign-off run 2 measured a mean tclk arrival of 333.8 ps at SS, 262.5 ps at TT
and 225.3 ps at FF.

Every port budget counts from the mean clock arrival at rob's own registers.
In the constraints each budget is set against the register clock pin nearest
that mean. The neighbour's share of a budget (256 ps for the link's response,
for example) thus assumes that its launching and capturing registers see the
edge when rob's registers see it on average. The specification caps the
insertion delay of lclk and nclk at 380 ps so that rob and its neighbours,
built to the same cap, can be balanced at the top level. The top-level tree
must deliver each clock to rob's pin so that the two mean arrivals match.
Any offset that remains adds to one side of a budget and takes from the
other.

For example, suppose the link neighbour's port registers see lclk 340 ps
after its clock pin, and the top level drives both clock pins at the same
time. At SS rob's registers then see the edge 19.7 ps before the
neighbour's. The response input loses 19.7 ps of setup inside rob, out of
the roughly 310 ps that the specification leaves it, and gains 19.7 ps of
hold. The credit output gains 19.7 ps of setup at the neighbour and loses
19.7 ps of hold there, against a hold budget of only 15 ps. The means also
fall from SS to FF (lclk from 320.3 to 212.2 ps), so a balance struck at SS
holds at FF only if the neighbour's tree scales in the same way.

Port budgets
------------

The budgets of the functional mode, in ps. An input delay is the time that
the neighbour uses after its clock edge, an output delay the time that it
needs before its next edge, and the minimum values are the hold budgets. The
last column is what the specification, section Timing budget, leaves for
logic and wire inside rob after the clock's uncertainty and derate and the
register's setup.

======================================= ===== ========== =========== ===========
Ports                                   Clock Input (ps) Output (ps) Left in rob
                                              max / min  max / min   (ps)
======================================= ===== ========== =========== ===========
``lnk_rsp_valid``, ``_tag``,            lclk  256 / 20               about 310
``_status``, ``_data``
``lnk_rsp_credit``                      lclk             280 / -15
``noc_desc_valid``, ``_tag``,           nclk  310 / 20               about 250
``_class``, ``_hash``
``noc_desc_ready``                      nclk             280 / -15
``noc_rsp_valid``, ``_tag``,            nclk             280 / -15   about 255
``_status``, ``_data``
``noc_rsp_ready``                       nclk  310 / 20
``ring_in_*``                           rclk  2000 / 0
``ring_out_*``                          rclk             2000 / 0
======================================= ===== ========== =========== ===========

The reverse signals (``lnk_rsp_credit``, ``noc_desc_ready`` and
``noc_rsp_ready``) take the budget of the forward group that they pace,
since they meet the same neighbour register at the same edge. In the shift
mode every port, the test ports included, has 2000 ps as its maximum and 0 as
its minimum, against tclk, because the neighbours shift on the same tclk.

The constraints drive every input, the clocks included, with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, which is one ASAP7
input pin and a short abutment wire. A neighbour that drives more weakly or
loads more heavily is outside what was timed. The clocks carry 20 ps of setup
uncertainty on lclk and nclk, 150 ps on rclk and 300 ps on tclk, and 8 ps of
hold uncertainty on every clock. Cells and wires take a 5% derate either way,
and the memory macros 10%.

On the flow's extracted parasitics, Routing run 14 meets setup on lclk at SS
by +1.5 ps, on the read paths from the buffer macros to the output stage, and
every other clock, corner and mode meets setup too. Every hold check is met
in both modes, with the worst hold slack +10.1 ps at FF. The worst nclk setup
path starts at a port: ``noc_rsp_ready`` reaches the output queue's entries
with +10.2 ps at SS, so that port has little to spare beyond its 310 ps. The
flow's reports list only the five worst paths of each clock, so the slack of
the other port paths is not known. On its own extraction with 5% OCV,
Sign-off run 4 gives setup of +10.4 ps at SS (bank 1's read data into
``c6_data[400]``), +83.3 ps at TT and +112.7 ps at FF, and hold of +8.9 ps
(func) and +8.2 ps (shift) at FF. The shift-mode hold minimum is an input:
``lnk_rsp_data[490]`` into ``u_core.u_depcheck.c2_data[490]``, against the
shift mode's hold budget of 0.

After timing repair the flow puts a ``BUFx4_ASAP7_75t_R`` at every port that
still meets anything other than a buffer or an inverter. Routing run 14 has
63 of these port buffers (Routing run 10 had 61, on 39 ring inputs, the 16
gated ``scan_out`` pins and six single inputs). In its final DEF every
input pin meets only buffers or inverters, and every output pin is driven by
one. Most bits of ``noc_rsp_data``, ``_tag`` and ``_status``, and
``noc_desc_ready``, are also read inside rob from the net of their pin, so a
heavier load at the top level slows those internal paths too.

The resets are asynchronous inputs without a budget. Inside rob each is
bounded by one period of its own clock from the pin, and in shift mode by
one tclk period. ``lrst_n`` also pulls ``lnk_rsp_credit`` low at once, and
``nrst_n`` pulls ``noc_desc_ready`` and ``noc_rsp_valid`` low at once, so
each of those three outputs has a path from a reset pin that passes no
register.

Resets
------

Each reset is active low and may be asserted at any time without regard to
any clock. It must stay asserted for at least four cycles of its own clock.
The logic behind each synchronizer is reset synchronously, so the clocks
must run while a reset is asserted, and the flush of ``lrst_n`` needs both
lclk and nclk. No port accepts a transfer while the logic behind it is in
reset. The interface description, section Resets, gives the full rules.

=========== ===================================================================
Reset       Effect when asserted alone
=========== ===================================================================
``lrst_n``  Shared with the link layer. ``lnk_rsp_credit`` falls at once. The
            lclk side loses its slots, buffered responses and counters, and
            the link's credits restart at 0. Within 4 nclk cycles
            ``noc_desc_ready`` and ``noc_rsp_valid`` fall at an nclk edge, and
            the descriptor crossing, output FIFO and output queue are emptied.
            After the release the lclk side waits until the nclk side has
            finished its flush, within 12 lclk cycles of ``lrst_n`` rising.
            Credits return once the credit limit copy has arrived, within 40
            rclk cycles of the later of the ``lrst_n`` and ``rrst_n``
            releases. Reads in flight lose their ordering and responses inside
            the block are not delivered. The class map copy is kept.
``nrst_n``  Shared with the NoC. ``noc_desc_ready`` and ``noc_rsp_valid`` fall
            at once. The lclk side returns no credit from at most 4 lclk
            cycles after the assertion until at most 4 lclk cycles after the
            release. Nothing in flight is lost, and a response offered but not
            taken is offered again. A handshake at the edge where the reset
            arrives completes or is not made for the whole block. ``noc_desc_ready`` stays low until the
            class map copy has been reloaded, within 40 rclk cycles of the
            later of the ``nrst_n`` and ``rrst_n`` releases. The NoC
            must not reuse the tag of a read in flight until its response has
            been delivered.
``rrst_n``  The ring node returns ``CLASS_MAP`` to 0xFFFF and ``CREDIT_LIMIT``
            to 48, and forwards nothing during the reset. A message arriving
            in the first rclk cycle after ``rrst_n`` rises is dropped, and one
            arriving in the second is performed, so the neighbours on the ring
            share ``rrst_n`` and send nothing before then. The datapath keeps
            its copies until the reset values land, within 40 rclk cycles. The
            counters are not reset.
=========== ===================================================================

When the resets overlap, as at power-up, each has the effect it has alone.
The register copies are sent from the ring node, which sends nothing while
``rrst_n`` is asserted, so the block takes descriptors and returns credits
within 40 rclk cycles (200 ns) of the last release, once the flush has
finished. The counters read 0 from the first ring access after power-up when
``rrst_n`` stays low for at least 4 rclk cycles after ``lrst_n`` falls,
however short ``lrst_n`` is. The four-state check holds all three resets low
together for 8 rclk cycles from unknown registers and finds no control output
unknown in the 60 rclk cycles after the release, on the synthesized netlist
and on the netlist of Routing run 14 (``make checks``). Its power-up case
holds ``lrst_n`` low for only 4 lclk cycles inside the other two resets and
reads ``SLOTS_IN_USE`` in the first rclk cycle that the ring node performs. The testbench asserts each
reset alone in mid-traffic, with an access in the first cycles after it.

Scan
----

Every flip-flop is a scan flop except the six of the three reset
synchronizers, which have an asynchronous reset and so no scan twin in
ASAP7. After the first global placement the flops are stitched by location
into 16 chains, in strips from west to east, with ``scan_in[k]`` and
``scan_out[k]`` as the ends of chain ``k``. Routing run 14 has 18,991 scan
flops, in chain 0 of 1186 flops and chains 1 to 15 of 1187. The ECO of
release 1.1 put each of its 97 new flops into the chain of the nearest
released flop on its clock, just ahead of that flop, so chains 0, 1 and 2
are now 1,224, 1,230 and 1,203 flops long and the others 1,187 (19,088 scan
flops, ECO run 4). Release 1.2 is laid out anew, and its 19,088 scan flops
stand in 16 chains of 1,193 each (Routing run 18). The chain order follows
the placement, so it changes with every layout, and the stitching writes a
chain report with each chain's members in order. The clock gates take
``scan_en`` on their test inputs, so every gate passes ``tclk`` while the
chains shift.

Where a chain passes from one clock tree to another, a lockup latch follows
the last flop of the tree being left. It is open while that tree's clock is
low, so the next tree's flop takes the bit half a cycle later whatever the
skew between the trees, and it adds no cycle. Routing run 14 has 9 lockup
latches, two in each of chains 0 to 2 and one in each of chains 3 to 5, and
chains 6 to 15 stay on the lclk tree. The first stage of a synchronizer is
never the last flop before a lockup latch or a scan output. Each
``scan_out`` passes an AND gate with ``scan_mode``, so it is 0 in functional
mode.

ASAP7's scan flop has only an inverted output, so every flop inverts the
bit. A bit shifted in before rising edge ``k`` of tclk leaves before edge
``k + n`` in a chain of ``n`` flops, and it comes out inverted when ``n`` is
odd. In release 1.1 that is every chain but chains 0 and 1.

The rules of the shift mode:

* ``scan_mode`` and ``scan_en`` are 1, and ``scan_mode`` is static.
* ``lclk``, ``nclk`` and ``rclk`` are held low while ``scan_mode`` is 1, so
  that the root muxes switch without a glitch. ``tclk`` is held low in
  functional mode.
* ``tclk`` runs at 100 MHz at most and clocks every root.
* ``lrst_n``, ``nrst_n`` and ``rrst_n`` are held high, as in the shift
  simulation.
* Functional behaviour is defined only with ``scan_mode`` and ``scan_en``
  at 0.

On the flow's extracted parasitics, Routing run 14 meets setup in shift mode
by +4,403.5 ps at SS and hold by +10.1 ps at FF. The shift simulation of the
project's checks shifted 256 random bits through all 16 chains of the netlist
of Routing run 14 with no bit wrong (``make checks``). The same
check passes on the 16 chains of release 1.1 (ECO run 4). Capture, with
``scan_mode`` at 1 and ``scan_en`` at 0, is not one of the block's timed
modes, so no capture cycle has been timed.

The hand-off views hold a Liberty model of the shift mode for each corner
(``rob_top_shift_SS.lib``, ``_TT`` and ``_FF``), written from the shift SDC
in a session of its own for each corner and without the SDC's driving
cells, beside the functional models (``rob_top_func_*.lib``). Every arc is
on ``tclk``. On the views of ECO run 4 the scan outputs and the other
outputs leave 456.2 to 839.5 ps after ``tclk`` at SS, 345.0 to 606.5 ps at
TT and 281.7 to 493.2 ps at FF, and ``scan_in[0]`` needs 211.5, 184.9 and
176.0 ps of hold at SS, TT and FF, at the table's smallest slews. A top
level that shifts rob's chains with its neighbours' on one ``tclk`` should
time them against these models, one corner at a time.

Liberty models by mode
----------------------

Each model holds the arcs of one mode only, so a top level picks the model
of the mode that it times. The test pins are ``scan_in``, ``scan_out``,
``scan_en``, ``scan_mode`` and ``tclk``.

====== ================= ===================================================
Mode   Clocks of arcs    Test pins
====== ================= ===================================================
func   lclk, nclk, rclk  no arc at any test pin
shift  tclk              setup and hold at every ``scan_in``,
                         clock-to-output at every ``scan_out``, none at
                         ``scan_en`` and ``scan_mode``
====== ================= ===================================================

In functional mode ``scan_mode``, ``scan_en`` and ``tclk`` are held at 0,
so they are constants and carry nothing. Each ``scan_out`` passes an AND
gate with ``scan_mode`` and is therefore a constant 0 as well. ``scan_in``
reaches only the scan input of the first flop of its chain, which
``scan_en`` at 0 deselects, so nothing that rob captures depends on it. Note
that the ASAP7 scan flop's library keeps one check on its scan input without
a condition on the scan enable. The timer still sees that endpoint, and the
functional constraints bound it by one tclk period without clock latency
and with no hold check, only so that no endpoint is left unconstrained.
That bound belongs to no clock pin. The model writer nevertheless turned it
into a setup arc from each ``scan_in`` to ``lclk`` (about -90 ps at TT and
the smallest slews on the layout of ECO run 4), which a top level would have timed against the
640 ps period of lclk. The functional models are therefore written with
``scan_in`` as a false path, and the top level needs no constraint on it in
this mode.

In shift mode the functional clocks are held low and ``tclk`` reaches every
root, so every arc is on ``tclk``. ``scan_mode`` and ``scan_en`` are held at
1, as sign-off times the mode, so they must be static while ``tclk`` runs.
``scan_en`` changes only between shift and capture, and capture is not a
timed mode.

The readback holds every model to this table and fails on any other arc at
a test pin, and its bad case includes a functional model with a setup arc
from ``scan_in[0]`` to ``lclk``. On the views of ECO run 4 every functional
model has 630 setup, 626 hold and 1164 clock-to-output groups. The TT model
written before this rule had 646 setup groups, 16 of them from ``scan_in``
to ``lclk``. Every shift model has 645 setup, 642 hold and 1196
clock-to-output groups.

Spare cells
-----------

From release 1.2 the layout carries spare cells for changes in metal alone.
Forty groups stand on a grid of 20 columns by 2 rows over the north band,
above the buffer row, about 15.5 um apart along the band and 21 um across
it, each moved to the nearest free stretch of its row. The south strip gets
none, since it holds the port registers and the FIFO's neighbours. Every
group is one row high and 5.45 um wide:

=============== ===== ======================================================
Cell            Count Use
=============== ===== ======================================================
DFFASRHQNx1        40 flop with set and reset, outside the scan chains
NAND2x1            80 gates
NOR2x1             80
AOI22x1            40
OAI21x1            40
XOR2x1             40
INVx2              80 inverters and buffers
BUFx4              40
TIELOx1            40 one of each per group, holding every spare input
TIEHIx1            40
=============== ===== ======================================================

That is 520 cells and 58.9 um2. Every input is tied low, but the flop's set
and reset, which are tied high. The flop's clock is tied low until the clock
tree is built and then hangs on the nearest ungated lclk leaf, so that a
change that uses the flop needs no new clock wire. The cells are placed
before global placement, held firm and marked do-not-touch, so no later
stage moves, sizes or removes them. Their outputs drive nothing. The
equivalence proof takes them out of a copy of the netlist by name, and fails
unless it finds exactly the count that the layout placed. The cell counts of
the run records include them.

What rests on estimates
-----------------------

* The memory macros have typical views only. Every corner takes that view
  with the macro's delays derated by 10% either way, so every slack through a
  macro, and the macros' share of the power and of the drop, is an estimate.
* The macros (``fakeram7_64x256``, ``fakeregfile_64x64`` and
  ``fakeregfile_128x64``) are abstracts. The GDS has no layout inside them,
  so DRC and LVS do not see into them.
* The clock figures of Routing run 14 are the flow's own. Sign-off extracts
  the layout again and applies its OCV derate (Sign-off run 4 for the
  slacks above).
* The power and the drop of Sign-off run 2 were computed on the layout of
  Routing run 4, with its 347 router violations and its older grid.
* The DRC deck judged 96 of the die's 480 windows (Sign-off runs 2 to 4).

Open misses
-----------

The sign-off pending list is empty: Sign-off run 4 passed every check. Two
margins are thin and worth watching at the top level. Setup at SS has
+10.4 ps in sign-off (+1.5 ps in the flow's own timing) on the read paths
from the buffer macros to the output stage, which cross the block from the
far banks, after the macros' 240 ps clock-to-output. Hold at FF has +8.2 ps,
on an input in shift mode, so a top level that delivers ``lclk`` to rob
later than to the link's registers eats into it.

Putting every macro pin on the M4 and M5 tracks and keeping the router's
vias off the link memory's pins cleared the link memory's LVS shorts and DRC
markers of Sign-off run 2, the grid of Routing run 10 brought the static
drop within 3% (Sign-off run 3), and the keep-outs at FIFO 0 cleared the last
router violations and with them the setup miss (Routing run 14, Sign-off
run 4). Repeaters on the buffer's long read nets, and repair that spent more
area on them, crowded the strip between the macro rows beyond what detailed
routing could close (record of Routing runs 12 to 15).

Tongatapu-ROB integration notes
===============================

rob is a hard block of one level, and the die places sixteen of them, one
for each scale-up port. The link layer and the NoC both abut its south edge,
and every wide interface meets them there in their own pin order. The
register ring passes from slice to slice, entering rob on its west edge and
leaving on its east edge, and the test pins are on the north edge. We hand
over the GDS, the abstract, Liberty models of each mode at SS, TT and FF, the
netlist, SPEF, the constraints of the ``func`` and ``shift`` modes and the
pin-order file.

This is release 1.3 of rob, on the layout of Routing run 27. Its function is
that of release 1.2 with five repairs of the RTL, two of which are seen at the
NoC ports. ``noc_desc_ready`` is high only while a slot can be reserved for
every descriptor already taken and one more, so with every slot reserved the
port takes no descriptor of any class (Tongatapu-ROB interface, section Where
requests meet). The other takes each NoC handshake into one register, so that
a handshake at the nclk edge where ``nrst_n`` arrives is decided for the whole
block at once (Resets). The remaining three are inside the block, in the
credit check on arriving responses, the class map copy across ``nrst_n`` and
the counter clear at power-up, and the ports behave as the interface
description specifies.

The flow's figures below are those of Routing run 27, and the sign-off
figures those of Sign-off run 16 on its final database, which ended
SIGNOFF PASS.

====================================== ================= ======================
Figure                                 Limit             Release 1.3
====================================== ================= ======================
setup at SS, func, flow                at least 0        +4.0 ps
setup at SS, func, sign-off            at least 0        +4.9 ps
hold, worst corner and mode, flow      at least 0        +10.0 ps (shift, FF)
hold, worst corner and mode, sign-off  at least 0        +7.0 ps (shift, FF)
hold at TT, flow                       at least 0        +15.6 ps
standard cells, final                                    113,174, 16,032.9 um2
hold cells                             under 7% of the   9,557, 776.1 um2,
                                       standard cells    4.84%
core filled, final, fillers left out   62% to 72%        71.4%
power on the workload at TT            at most 196 mW    193.18 mW
                                       (release goal)
static IR drop                         3% on each rail   2.53% VDD, 2.39% VSS
scan chains                            within one flop   16 of 1,193 to 1,194
                                                         flops, 11 lockup
                                                         latches
four-state and scan shift checks on                      no control output
the final netlist                                        unknown, no bit wrong
====================================== ================= ======================

Outline
-------

The die is a fixed figure of the flow's settings, so a later change of the
netlist moves neither the outline nor the pins. It is sized from the
synthesized netlist at the RTL freeze, for a starting utilization of 62% and
a 2.2:1 outline, with the core 2.16 um inside every edge and each side
snapped up to whole sites (0.054 um) and rows (0.27 um). The specification
limits its area to 45,400 um2. The origin is the south-west corner of the
die.

======================== ================================== ==================
Figure                   Value                              Source
======================== ================================== ==================
die                      315.522 x 143.640 um, 45,321.6 um2 flow settings
outline                  2.1966:1, south edge long          flow settings
core                     311.202 x 139.320 um, 2.16 um      flow settings
                         inside every edge of the die
netlist                  84,541 cells and macros            Routing run 27
standard cells, netlist  11,998.7 um2                       Routing run 27
memory macros            18, 14,836.4 um2                   Routing run 27
starting utilization     61.89% (26,835.1 um2)              Routing run 27
======================== ================================== ==================

The floorplan is built in three bands from south to north, because all wide
traffic leaves and returns through the south edge. The specification, section
Floorplan, gives the reasons. Positions are in die coordinates, from the
floorplan of Routing run 27, which the later stages do not move.

====== ================= ===================================================
Band   y (um)            Contents
====== ================= ===================================================
south  2.160 to 50.256   a 5.4 um channel along the edge, the FIFO row of
                         nine 64x64 macros (x 89.584 to 206.472, y 7.584
                         to 35.584) between the NoC pins to the west and
                         the link pins to the east, and above it a strip
                         with the port registers, the arrival stages and
                         the FIFO read side
middle 50.256 to 97.056  the buffer row, eight 64x256 macros in four
                         mirrored bank pairs across the whole core (x 2.204
                         to 313.132)
north  97.056 to 141.480 tracker and slot table, the ring node at the west
                         edge, and the link memory at the east end
                         (x 304.992 to 313.352, y 97.200 to 130.800) with
                         the release cluster and release engine fenced
                         west of it
====== ================= ===================================================

The release cluster's fence spans x 295.24 to 301.99 um and y 97.06 to
104.08 um, and the release engine's fence x 253.88 to 295.24 um over the
whole north band. A 3 um pin channel west of the link memory stays free of
cells.

The FIFO row stands where the back-to-back joint of its first two macro pairs
falls 2.5 um west of the middle of the buffer row's second pin channel. The
buffer row's pin channels above the FIFO row then open over FIFO macros and
not over the FIFO row's own pin channels, whose wires would otherwise meet
them in the strip between the rows. The read data of every FIFO macro pass
west under FIFO 0, so no cell stands in the channel under FIFO 0 from 2 um
west to 1 um east of the macro (x 87.584 to 98.944 um) or in the first 4 um of
the strip over it.

No macro is turned. Each is placed as drawn or mirrored about its vertical
axis, since the fins of a FinFET process run one way over the whole die.

Pins
----

Every signal pin is 24 nm wide and 84 nm deep, touches the die edge and is
centred on a routing track (48 nm pitch, the first track at 12 nm). Pins on
the south and north edges are on M5, and pins on the west and east edges on
M4. The pins of a group are spread evenly over the group's stretch of its
edge and then moved to the nearest track, so two neighbouring NoC pins, at a
mean pitch of 0.150 um, are 0.144 or 0.192 um apart.

========= ====== ===== ===== ====================== ==========
Group     Edge   Layer Pins  First to last pin (um) Mean pitch
                                                    (um)
========= ====== ===== ===== ====================== ==========
NoC       south  M5    582   x 2.22 to 89.48        0.150
link      south  M5    536   x 211.55 to 313.26     0.190
ring in   west   M4    49    y 97.50 to 141.04      0.907
ring out  east   M4    47    y 131.92 to 141.37     0.206
test      north  M5    35    x 6.59 to 308.94       8.893
========= ====== ===== ===== ====================== ==========

These are the pins of the placed DEF of Routing run 27. The NoC pins take the
south edge from the core's west edge at x 2.16 um to the FIFO row's west end,
and the link pins take it from 5 um east of the row's east end, at 211.47 um,
to the core's east edge at 313.36 um. The ring inputs take the west edge from
the top of the buffer row to the top of the core, the ring outputs the east
edge from 1 um above the link memory, and the test pins the whole north edge
of the core.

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
x = 89.48 um, ``lclk`` the westernmost link pin at x = 211.55 um, ``rclk`` the
northernmost west pin at y = 141.04 um, and ``tclk`` is on the north edge at
x = 166.67 um.

Note that the two ring groups differ in length. The west group takes 43.5 um
of its edge, while the east group has only the 9.5 um of its edge above the
link memory. Two slices placed side by side therefore do not meet pin to
pin, and the ring between them needs a short route at the top level. Its
budget of 2.0 ns at 200 MHz leaves ample room for one.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps of the block's grid, 29 of each
net, 1.6 um wide and 10.8 um apart, running north to south over the core
(y 2.151 to 141.489 um). The ``VDD`` straps are centred at x 6.76, 17.56 and
so on to 309.16 um, and each ``VSS`` strap lies 2.6 um west of its ``VDD``
strap, centre to centre (x 4.16 to 306.56 um). The die feeds them from its
bumps above M9. Sign-off holds every strap at the supply over its whole
length when it computes the drop, so the die's grid should reach every one
of them.

The grid, in um:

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

The M5 straps over a macro land on its M4 supply pins. Over each FIFO macro
the grid's own M6 and M7 straps carry the macro's current straight up to the
M8 mesh, while the buffer and link memories hand theirs to the core's M6
straps. West of the FIFO row the core's M7 straps stand at x 67.7 and
68.4 um, and the next ones, 21.6 um east, at the west edge of FIFO 0. The
grid therefore has one more M7 strap of each net half a pitch east of them,
at x 78.5 to 79.7 um, which joins the M6 stripes of the rows west of FIFO 0
to the M8 mesh. The pair runs from the south end of the grid to y 29.2 um,
ending on the third M8 stripe, with vias to the M6 and M8 stripes that it
crosses. It stops below the buffer's read wires, which cross that area on
M5 to M7 toward the output stage.

M8 and M9 carry no signals, and signals route on M1 to M7. The block thus
uses every layer up to M9, and no top-level wire can pass over it.

Sign-off computes the power at TT over the steady window of the sustained
workload, with lclk at 640 ps. Each macro is charged its Liberty power and,
on top of it, the specification's macro power (2.5 mW for each 64x256,
1.0 mW for each 64x64 and 0.8 mW for the 128x64). The FIFO macros take far
more than their budget. Their clock gates open on every access, and their
Liberty charges 1.345 pJ on every edge of each of their two clock pins, so a
macro that is written and read in every cycle takes about 8.5 mW against the
specification's 1.0 mW.

The specification gives rob 3% of the supply on each rail for its own static
drop, counted from its M9 pins down to the cells at this power. That is
21 mV at 0.7 V. Drops add across a hierarchy, so the die's bumps and its grid
down to rob's M9 pins must fit in whatever the die's budget leaves beyond
those 3%.

Clocks
------

Each functional clock passes a root mux, which selects ``tclk`` in shift
mode, and then gets its own tree of SLVT buffers. Every macro clock pin is
behind a clock gate that the tree builder balances with the registers
around it. The FIFO macros' write pins hang on the lclk tree and their read
pins on the nclk tree. The specification allows 60 ps of skew in each domain,
and at most 380 ps of insertion delay on lclk and nclk at SS.

The table gives the arrivals on the flow's extracted parasitics of Routing
run 27, each taken as the midpoint of the early and late arrivals. The mean
is over the register clock pins, and the range and skew at SS are over the
register and macro clock pins.

======= =========== ========= ============== ====== ====== ======
Clock   Frequency   Limit     Range at SS    Mean   Mean   Mean
                    (ps)      (ps), skew     SS     TT     FF
======= =========== ========= ============== ====== ====== ======
lclk    1.5625 GHz  380 / 60  311.3 to 374.4 339.6  263.3  223.5
                              63.0
nclk    1.6 GHz     380 / 60  206.0 to 226.0 209.3  160.1  134.5
                              20.0
rclk    200 MHz     60 (skew) 212.4 to 215.6 213.9  168.1  144.2
                              3.1
======= =========== ========= ============== ====== ====== ======

The limit column gives the insertion delay at SS and the skew that the
specification allows. The lclk tree spreads 3 ps over its limit: bank 3's
memories are its latest pins (374.4 and 371.1 ps), and the tag search
register ``a1_tag[6]``, which the layout clocks earlier for setup, its
earliest (311.3 ps). Without those two groups the registers lie between
314.4 and 364.0 ps. The flow does not report tclk, which reaches every root
through the root muxes in shift mode.

Every port budget counts from the mean clock arrival at rob's own registers.
In the constraints each budget is set against the register clock pin nearest
that mean at every corner. The neighbour's share of a budget (256 ps for the
link's response, for example) thus assumes that its launching and capturing
registers see the edge when rob's registers see it on average. The
specification caps the insertion delay of lclk and nclk at 380 ps so that rob
and its neighbours, built to the same cap, can be balanced at the top level.
The top-level tree must deliver each clock to rob's pin so that the two mean
arrivals match. Any offset that remains adds to one side of a budget and
takes from the other.

For example, suppose that at SS rob's registers see lclk 20 ps before the
link neighbour's port registers do. The response input then loses 20 ps of
setup inside rob, out of the roughly 310 ps that the specification leaves it,
and gains 20 ps of hold. The credit output gains 20 ps of setup at the
neighbour and loses 20 ps of hold there, against a hold budget of only
15 ps. The means also fall from SS to FF, so a balance struck at SS holds at
FF only if the neighbour's tree scales in the same way.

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
mode every signal port, the test ports included, has 2000 ps as its maximum
and 0 as its minimum, against tclk, because the neighbours shift on the same
tclk.

The constraints drive every input, the clocks included, with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, which is one ASAP7
input pin and a short abutment wire. A neighbour that drives more weakly or
loads more heavily is outside what was timed. The clocks carry 20 ps of setup
uncertainty on lclk and nclk, 150 ps on rclk and 300 ps on tclk, and 8 ps of
hold uncertainty on every clock. Cells and wires take a 5% derate either way,
and the memory macros 10%.

The flow puts a ``BUFx4_ASAP7_75t_R`` at every port whose net reaches
anything inside rob other than a buffer or an inverter, once ahead of the
timing repair for ports that meet logic and once after the hold repair for
every port still left on logic or a register. From the clock tree stage on,
every input pin therefore meets only buffers or inverters. An output whose
net also feeds buffers inside rob keeps them on the net of its pin, so a
heavier load at the top level slows those internal paths too.

The resets are asynchronous inputs without a budget. Inside rob each is
bounded by one period of its own clock from the pin, and in shift mode by
one tclk period. ``lrst_n`` also pulls ``lnk_rsp_credit`` low at once, and
``nrst_n`` pulls ``noc_desc_ready`` and ``noc_rsp_valid`` low at once, so
each of those three outputs has a path from a reset pin through the
asynchronous set of its synchronizer, with no clock edge on it.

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
            A descriptor accepted in those cycles is lost. After the release
            the lclk side waits until the nclk side has finished its flush,
            within 12 lclk cycles of ``lrst_n`` rising. Credits return once
            the credit limit copy has arrived, within 40 rclk cycles of the
            later of the ``lrst_n`` and ``rrst_n`` releases. Reads in flight
            lose their ordering and responses inside the block are not
            delivered. The class map copy is kept.
``nrst_n``  Shared with the NoC. ``noc_desc_ready`` and ``noc_rsp_valid`` fall
            at once. The lclk side returns no credit from at most 4 lclk
            cycles after the assertion until at most 4 lclk cycles after the
            release. Nothing in flight is lost, and a response offered but not
            taken is offered again from the second nclk edge after the
            release. A handshake at the edge where the reset arrives completes
            or is not made for the whole block. ``noc_desc_ready`` stays low
            until the class map copy has been reloaded, within 40 rclk cycles
            of the later of the ``nrst_n`` and ``rrst_n`` releases. The NoC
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
however short ``lrst_n`` is.

The project's four-state check holds all three resets low together for 8
rclk cycles from unknown registers and requires that no control output is
unknown in the 60 rclk cycles after the release. Its power-up case holds
``lrst_n`` low for only 4 lclk cycles inside the other two resets and reads
``SLOTS_IN_USE`` in the first rclk cycle that the ring node performs. Both
run on the synthesized netlist and on the final netlist of the layout, and
the power-up case on the RTL too. The testbench asserts each reset alone in
mid-traffic, with an access in the first cycles after it.

Scan
----

Every flip-flop is a scan flop except the six of the three reset
synchronizers, which have an asynchronous reset and so no scan twin in
ASAP7, and the 40 spare flops. After the first global placement the flops
are stitched by location into 16 chains, in strips from west to east, with
``scan_in[k]`` and ``scan_out[k]`` as the ends of chain ``k``. The chain
order follows the placement, so it changes with every layout, and the
stitching writes a chain report with each chain's members in order. The
clock gates take ``scan_en`` on their test inputs, so every gate passes
``tclk`` while the chains shift.

Where a chain passes from one clock tree to another, a lockup latch follows
the last flop of the tree being left. It is open while that tree's clock is
low, so the next tree's flop takes the bit half a cycle later whatever the
skew between the trees, and it adds no cycle. The first stage of a
synchronizer is never the last flop before a lockup latch or a scan output.
Each ``scan_out`` passes an AND gate with ``scan_mode``, so it is 0 in
functional mode.

ASAP7's scan flop has only an inverted output, so every flop inverts the
bit. A bit shifted in before rising edge ``k`` of tclk leaves before edge
``k + n`` in a chain of ``n`` flops, and it comes out inverted when ``n`` is
odd.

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

The shift simulation of the project's checks shifts 256 random bits through
every chain of the final netlist and compares each bit that leaves. Capture,
with ``scan_mode`` at 1 and ``scan_en`` at 0, is not one of the block's timed
modes, so no capture cycle is timed.

A top level that shifts rob's chains with its neighbours' on one ``tclk``
should time them against the shift models of the hand-off views, one corner
at a time (Liberty models by mode).

Liberty models by mode
----------------------

Each Liberty model holds the arcs of one mode at one corner, so a top level
picks the model of the mode that it times (``rob_top_func_SS.lib``, ``_TT``
and ``_FF``, and ``rob_top_shift_SS.lib``, ``_TT`` and ``_FF``). Each is
written from its mode's SDC without the SDC's driving cells, in a session of
its own for its corner. The test pins are ``scan_in``, ``scan_out``,
``scan_en``, ``scan_mode`` and ``tclk``.

====== ================= ===================================================
Mode   Clocks of arcs    Test pins
====== ================= ===================================================
func   lclk, nclk, rclk  no arc at any test pin
shift  tclk              setup and hold at every ``scan_in``,
                         clock-to-output at every ``scan_out``, none at
                         ``scan_en`` and ``scan_mode``
====== ================= ===================================================

In functional mode ``scan_mode``, ``scan_en`` and ``tclk`` are constants at 0
and carry nothing, and so is each ``scan_out`` behind its AND gate.
``scan_in`` reaches only the scan input of the first flop of its chain, which
``scan_en`` at 0 deselects, so nothing that rob captures depends on it. Note
that the ASAP7 scan flop's library keeps one check on its scan input without a
condition on the scan enable. The timer still sees that endpoint, and the
functional constraints bound it by one tclk period without clock latency and
with no hold check, only so that no endpoint is left unconstrained. That bound
belongs to no clock pin, but a model writer turns it into a setup arc from
each ``scan_in`` to ``lclk``, which a top level would time against the 640 ps
period of lclk. The functional models are therefore written with ``scan_in``
as a false path, and the top level needs no constraint on it in this mode.

In shift mode ``tclk`` reaches every root, so every arc is on ``tclk``.
Sign-off times the mode with ``scan_mode`` and ``scan_en`` at 1, so neither
carries an arc, and ``scan_en`` must be static while ``tclk`` runs.

The readback holds every model to this table and fails on any other arc at
a test pin, and its bad case includes a functional model with a setup arc
from ``scan_in[0]`` to ``lclk``. On the views of Routing run 27 every
functional model has 630 setup, 626 hold and 1,164 clock-to-output groups,
and every shift model 645, 642 and 1,196 (``make views``, 76 readback items
passed).

Spare cells
-----------

The layout carries spare cells for changes in metal alone. Forty groups
stand on a grid of 20 columns by 2 rows over the north band, above the
buffer row, about 15.6 um apart along the band and 21.7 um across it, each
in the nearest row that has room for it at or just east of its grid point.
The south strip gets none, since it holds the port registers and the FIFO's
neighbours. Every group is one row high and 5.454 um wide:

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

That is 520 cells and 58.9 um2, all RVT. Every input is tied low, but the
flop's set and reset, which are tied high. The flop's clock is tied low
until the clock tree is built and then hangs on the nearest ungated lclk
leaf, so that a change that uses the flop needs no new clock wire. The cells
are placed before global placement, held firm and marked do-not-touch, so no
later stage moves, sizes or removes them. Their outputs drive nothing. The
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
* The clock figures are the flow's own, on its extracted parasitics.
  Sign-off extracts the layout again, so its slacks stand beside the flow's
  in the table at the top.
* Sign-off's DRC deck judges only part of the die's windows
  (96 of the die's 480 windows in Sign-off run 16).

Open misses
-----------

Sign-off passed every check on Routing run 27. One target of the
specification that the project's own checks measure is missed: the lclk
tree spreads 63.0 ps at SS against 60 ps (Clocks), which the pending list
of the sign-off configuration keeps with its figure. Sign-off's clocks check
passed all 16 of its items.

The clock offset that a top-level tree leaves between rob and a neighbour
(Clocks) takes directly from the ports' hold budgets of 20 ps on inputs and
15 ps on outputs, so it is worth watching at the top level.

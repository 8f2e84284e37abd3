Tongatapu-ROB specification
===========================

Tongatapu-ROB puts ordered read responses back in order at a scale-up fabric
endpoint. Reads are sprayed over several paths, so their responses return from
the link in any order. The NoC tells the block about every read it issues, and
the block makes sure that two ordered reads to one line reach the NoC in the
order in which they were issued. Everything else passes straight through. The
block is one of sixteen slices on the die, one per scale-up port, and is built
flat as one level, ``rob`` (top module ``rob_top``), in ASAP7.

What is seen at the ports and registers is given in the interface description
(Tongatapu-ROB interface). This document explains how the block does it.

Clocks and modes
----------------

======= ================ ======================= ===========================================
Clock   Frequency        Edge                    Clocks
======= ================ ======================= ===========================================
lclk    1.5625 GHz       south, link group       response intake, tracker, CAM, release
        (640 ps)                                 engine, buffer, FIFO write side
nclk    1.6 GHz (625 ps) south, NoC group        descriptor intake, FIFO read side, output
rclk    200 MHz (5 ns)   west, with the ring     ring node
tclk    100 MHz (10 ns)  north, with test pins   every root in shift mode
======= ================ ======================= ===========================================

The three functional clocks are asynchronous to each other. In the ``func``
mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift`` mode both are 1, and
a clock mux at the root of each functional clock selects ``tclk``, so the whole
block shifts on one clock and the chains can cross domains.

Units
-----

========================= ===== ===============================================
Unit                      Clock Job
========================= ===== ===============================================
reset control             all   reset synchronizers, the flush handshake
                                between lclk and nclk
descriptor crossing       nclk, intake register, class lookup, slot
                          lclk  reservation, 8-deep Gray-pointer FIFO
request tracker           lclk  slot allocation, duplicate-tag check, line
                                search for the predecessor
slot table                lclk  flop CAM of tag, hash, predecessor and state
                                per slot
dependency check          lclk  arrival pipeline and release decision
release engine            lclk  candidate, walk vector, link memory reads
response buffer           lclk  four banks of two 64x256 macros
link memory               lclk  one 128x64 two-port macro
output stage              lclk  merge, credit accounting, FIFO write
response FIFO             lclk, nine 64x64 macros, Gray pointers
                          nclk
output queue              nclk  three-entry queue behind the FIFO read
ring node                 rclk  ring hop, registers, copies to lclk and nclk,
                                counter snapshot
========================= ===== ===============================================

Slot table
~~~~~~~~~~

Each slot holds a 16-bit tag, the 24-bit line hash and an 8-bit predecessor
pointer, and the state bits ``pending``, ``tail``, ``pred_live``, ``arrived``
and ``linked``. A slot is free, pending, or retired with a record behind it
that has not been read yet (it then waits in the walk queue).

``pred_live`` says that the predecessor has not retired. Every row compares
its predecessor pointer with the registered retiring slot and clears the bit
when they are equal, so the predecessor bit is dropped at retirement and a
slot that is freed and reused is never taken for an old predecessor.
``arrived`` is set when a response matches the slot, so a second response with
the same tag while the first is still in flight is treated as unordered.
``linked`` is set by the link write and cleared at allocation, and is the
record's valid bit.

A slot that retires with nothing linked behind it is freed in the next cycle.
A slot whose record is consumed (read or forwarded) as the next candidate is
freed in the cycle after. A slot is never freed in the cycle in which it
retires.

Allocation
~~~~~~~~~~

The tracker pops one descriptor per lclk cycle from the crossing. An
unordered descriptor is counted and dropped. An ordered descriptor already has
a reserved slot (see the descriptor crossing), so a free slot always exists.
Free slots are searched one cycle ahead in four quarters, by ``slot[1:0]``,
taken in turn. After a reset the slots are therefore handed out as 0, 1, 2 and
so on.

* Cycle A1: the precomputed free slot ``n`` is taken. The slot table compares
  the tag with every pending slot and the hash with every slot that is pending
  and the tail of its line. The match vectors are registered.
* Cycle A2: a tag match drops the descriptor as a duplicate (``n`` stays free
  and the reservation is returned). Otherwise row ``n`` is written: tag, hash,
  ``pending`` and ``tail`` set, ``linked`` and ``arrived`` cleared, and the
  line match becomes the predecessor, which loses its tail bit. ``pred_live``
  is the match gated with the pending bits of this cycle.

When two ordered descriptors to one line arrive in consecutive cycles, the
second one's A1 compare does not yet see the first one's A2 write. A forwarding
compare of the two hashes makes the first the second's predecessor.

Arrival pipeline
~~~~~~~~~~~~~~~~

============ ======================================================================
Cycle        Action
============ ======================================================================
C1           response registered at the port
C2           tag CAM over the pending slots that have no response yet; a miss is
             an unordered response. A response without a credit is dropped here.
C3           the matching row is encoded into the slot ``s``, and its predecessor
             ``p``, ``pred_live`` and ``linked`` are read out. ``p`` is compared
             with the slots retiring in this cycle and the one before.
C4           release decision: ``wait = pred_live(p)`` with the C3 compares
             applied. Without a wait the response bypasses, and ``pending(s)``
             is cleared in this cycle. With a wait, the record
             ``{s, tag, status}`` is written into ``p``'s half-word of the link
             memory and ``linked(p)`` is set. Every ordered response writes its
             data into the buffer at slot ``s``, whether it bypasses or not, so
             the bank enables come from registers.
C5           bypass data registered, or the released response's buffer data out
             of the macro
C6           FIFO write, 5 cycles after the response was at the port
============ ======================================================================

Because ``pending(s)`` clears in C4 and C3 compares with the slots retiring in
C4, a response to the same line in the next cycle sees its predecessor gone. A
response in C4 whose predecessor is the release candidate that retires in the
same cycle still sees the predecessor pending and waits. Its record is written
in that same cycle, too late for the candidate's own read, so it is forwarded
to the release engine (see below).

Release engine
~~~~~~~~~~~~~~

The engine holds at most one candidate, a waiting slot whose predecessor has
retired. It releases the candidate when all of these hold:

* no response bypasses in C4 in this cycle (the bypass has priority, because
  it has no other place to go),
* no ordered response in C4 writes the candidate's bank in this cycle,
* the output FIFO has an entry that no credit or response in flight has
  claimed.

Under full load the link spends every credit in the cycle after it arrives, so
C4 holds a bypass in nearly every cycle and the candidate needs a gap on the
link. The engine asks for one when it holds a candidate, C4 holds a bypass and
C3 and C2 hold responses as well. The output stage then withholds that cycle's
credit. For example, with a request in cycle t:

======= ===========================================================
Cycle   Event
======= ===========================================================
t       request, no credit returned
t+1     ``lnk_rsp_credit`` low
t+2     the link has no credit and presents nothing
t+3     C2 empty, so no request
t+5     C4 empty, the candidate is released
======= ===========================================================

The engine makes no request in the two cycles after one, because the gap
shows in C2 only from t+3. A link that still holds credits keeps presenting,
so a request only lowers the count that it holds, and the engine asks again
from t+3 while the pipeline stays full. A request thus costs the link at most
one cycle, where stopping all credit returns until the candidate goes would
cost the whole round trip of six cycles. That stop, after 16 cycles of waiting,
stays as the bound for a candidate that no gap reaches.

A release reads the buffer at the candidate's slot in this cycle. The macro's
data comes out in the next cycle, is registered, and is written into the FIFO
in the cycle after, so a release reaches the FIFO at the same depth as a
bypass decided in the same cycle, and the FIFO order is the decision order.

The link memory's read data goes into the engine without a register. The read
addressed in cycle t returns its data in t+1, and a record written at the same
edge as a read is not seen by that read (the register file returns the old
half-word). Every cycle, the engine addresses one record:

1. the candidate's own half-word when its ``linked`` bit is set and it may
   still be followed (see the chain limit below),
2. otherwise the first slot of the walk queue.

When the candidate goes, the next candidate comes from, in this order: a record
written for the candidate in C4 of this cycle (forward F0), a record written
for it in the cycle before (forward F1, which the read could not see), the
candidate's own record on the read port, or the walk slot's record. A new
candidate's ``linked`` bit cannot be looked up in time for the next read
address, so each record carries a hint bit, the successor's ``linked`` bit at
the time the record was written. A wrong hint costs one idle read, never a
record. The hint stays 0 when the successor is linked after its own record
was written. If such a candidate is released in its first cycle while a walk
slot waits, it goes back into the walk queue with its record unread, so no
record or release cycle is lost, only the order of service changes.

Retired slots whose records have not been read wait in a walk queue, served
oldest first, with its first two entries in registers. A slot that retires by
bypass with ``linked`` set joins the queue. When the candidate has been
followed for 16 releases and the walk queue is not empty, the candidate's
successor is not followed: the slot joins the queue with its record unread,
and the engine serves the oldest slot in the queue, so that one busy line
cannot hold the engine. When the queue is empty the engine keeps following.

The record in the link memory is ``{1'b1, hint, 2'b0, successor slot[7:0],
tag[15:0], status[3:0]}``.

Output stage and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Every credit held by the link and every response on its way into the FIFO
claims one of the 64 entries, so a bypass always finds room. The lclk side
counts the claimed entries from the credits given, the responses in the
pipeline and the FIFO level (whose read pointer is seen through a
synchronizer, which only delays the count's fall). A release needs an entry
that nothing has claimed. A credit needs the claimed count below 63, because a
release and a credit can take an entry in the same cycle, and it is held back
while the link holds ``CREDIT_LIMIT`` credits, in a cycle in which the release
engine asks for a gap, while a release has waited 16 cycles, while the nclk
side is in reset and until the credit limit copy is valid. Because the limit is
at most 63, a release always finds an entry once the FIFO has drained.

Descriptor crossing
~~~~~~~~~~~~~~~~~~~

The nclk side takes a descriptor into a two-entry intake register, so that
``noc_desc_ready`` comes from a register. The class map copy classifies the
head entry. The head moves into the 8-deep flop FIFO when the FIFO has room,
and an ordered head reserves a slot as it moves. The nclk side counts the
ordered descriptors it has pushed, and the lclk side counts returned
reservations (freed slots and dropped duplicates) in a Gray counter that
crosses to nclk. The difference is the number of slots reserved.

Ready must not wait for a slot after the handshake, because the link counts
its 32 cycles from the handshake and a response that finds no slot is
unordered. A descriptor's class is known only at the head, so every
descriptor in the intake counts as one that may need a slot. Ready for the
next cycle is set when the slots reserved, the descriptors held and the one
taken at this edge leave a slot for one more. The one taken at this edge is
not known yet (see below), so the decision takes both cases and selects by
``noc_desc_valid`` and ready. For example, with 186 slots reserved, one
descriptor held and another taken at this edge, ready falls, and it rises
again once one of the two has moved and turned out to be unordered.

``nrst_n`` gates ``noc_desc_ready`` at once, at any point of a cycle, so a
register that decided from the gated handshake could see the reset where its
neighbour did not. Only one register (``accepted``) takes the handshake. The
intake's count adds it a cycle later, and the entries load whenever valid and
the registered ready are high, since an entry that the count does not take is
overwritten.

Response FIFO and output queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO is 64 entries of 532 bits (data, tag, status) in nine 64x64 register
files, written on lclk and read on nclk, with Gray pointers synchronized in two
stages each way. The nclk side reads into a three-entry output queue, so that
``noc_rsp_valid`` can stay high at full rate despite the read latency. The
queue reads the FIFO while fewer than four responses are claimed (in the
macros' read, the read register and its entries) at the start of a cycle, so
the read decision and the FIFO's read clock gate take registers only. The
third entry covers the cycle by which that decision lags a take.

For the same reason as at the intake, one register (``taken``) takes the
handshake at ``noc_rsp_``, and ``noc_rsp_ready`` reaches nothing else. The
entries shift a cycle after the take, and in that cycle the port shows the
second entry. The count of entries shown is the stored count less
``taken``.

Resets and the flush
~~~~~~~~~~~~~~~~~~~~

Each reset has a synchronizer in its own domain whose output is asserted at
once and released after two edges. All logic behind it uses synchronous reset.

``lrst_n`` starts a four-phase flush handshake. The lclk side raises a flush
request and holds it until the nclk side acknowledges. The request reaches
nclk through a plain two-stage synchronizer, so the nclk side enters its flush
only on an nclk edge and the NoC handshakes change with nclk timing. During
the flush the nclk side empties the descriptor crossing's write side, the FIFO
read side and the output queue, and holds ``noc_desc_ready`` and
``noc_rsp_valid`` low. The lclk side stays in reset while its request or the
acknowledgement is high, so it restarts only after the nclk side has left its
flush.

``nrst_n`` resets only the nclk control: the intake gate and the class map
copy's valid bit, which holds ``noc_desc_ready`` low until the copy is reloaded.
It flushes nothing, and the copy keeps its map. The intake's head moves into
the FIFO once a copy has landed since the last flush, so descriptors taken
before ``nrst_n`` move on through the reset with the map that the copy holds
and never wait for the reload. Its synchronized level also reaches
lclk, which returns no credit while it is high.

``rrst_n`` resets the ring node. The copies in lclk and nclk keep their values
until the next copy lands. No register of a copy loads under the ring reset,
which arrives at any point of a cycle and could load part of the bits.

The counter snapshot is cleared in rclk while both the ring and the link are
in reset. The ring reset reaches that clear through a second synchronizer.
The link reset reaches it as a level that the lclk side holds for 16 lclk
cycles after the link reset ends, two rclk periods, because ``lrst_n`` may be
shorter than one rclk period. We hold it for a fixed time rather than until
rclk acknowledges it, because an acknowledgement synchronizer starts from an
unknown value at power-up and could end the level before rclk has seen it.

Ring node and register copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds ``CLASS_MAP`` and ``CREDIT_LIMIT`` in rclk. It copies the
class map into nclk and the credit limit into lclk with request and
acknowledge handshakes that repeat without pause, so that a copy lost to a
reset is replaced within one handshake. The counters live in lclk. A third
handshake, also repeating, copies all of them at one lclk edge into a holding
register and from there into rclk, where ring reads find them.

``SLOTS_IN_USE`` counts allocations up and frees down, from events
registered a cycle before, so it rises by one in a cycle at most. The peak
can therefore be passed only by a rise of the count while the count stands
at it. We register that rise (``peak_rise_q``), and in the next cycle the
count itself is the new peak, which the peak register then copies. The word
that the holding register takes is the count in a cycle after such a rise
and the peak register otherwise, so the snapshot shows the peak of its own
edge, and the interface's rule that a snapshot never shows ``SLOTS_PEAK``
below ``SLOTS_IN_USE`` holds (an assertion in the RTL checks it every
cycle). For example, while 188 descriptors are taken back to back after
``lrst_n``, the count rises by one in every lclk cycle, and a peak register
read out alone would show 41 in a snapshot whose ``SLOTS_IN_USE`` is 42
(Bench run 2). Only an equality compare lies ahead of a flop. A magnitude
compare with a select, and an increment of the peak, missed lclk by 119 and
182 ps on the released placement (ECO runs 1 and 2). The lclk reset clears
the peak register with the counters, and ``rrst_n`` leaves it alone. The
protocol models keep no counters, so the register is outside what they
check.

Size
----

The slot count ``SLOTS`` moves the size most, because the slot table, the
tracker's compares and the release engine's per-slot state grow with it. The
buffer and the link memory are indexed by slot, so the 18 macros hold at most
256 slots, and ``SLOTS`` may be any multiple of 4 from 64 to 256. Synthesis at
the slow corner gave these counts (run record Synthesis run 1):

======= ============== ===================
SLOTS   Cells          Area with macros
======= ============== ===================
256     100,048        28,700 um2
224     90,929         27,368 um2
192     81,144         25,974 um2
188     80,024         25,804 um2
======= ============== ===================

Each slot costs about 306 cells. We set ``SLOTS`` to 188, the multiple of 4
that comes nearest the planned 80,000 cells. Note that the count includes the
18 macros and the clock gates, and that scan, the clock trees and repair add
to it after synthesis.

Memories
--------

================ ================== ===== ======================================
Use              Macro              Count Ports and clocks
================ ================== ===== ======================================
response buffer  fakeram7_64x256    8     single port, lclk, one gate per bank
output FIFO      fakeregfile_64x64  9     write lclk, read nclk, one gate per port
link memory      fakeregfile_128x64 1     write and read lclk, bit mask, one gate
                                          per port
================ ================== ===== ======================================

The buffer's bank is ``slot[1:0]`` and its row ``slot[7:2]``. The link memory
keeps slot ``2k`` in bits 31:0 and slot ``2k+1`` in bits 63:32 of word ``k``.
A record is ``{valid, 3'b0, successor slot[7:0], tag[15:0], status[3:0]}``.

The macros ship with typical-only Liberty, so every figure that rests on them
is an estimate. Their clock-to-output is 218 ps, so every buffer and FIFO
macro output goes to a register placed near the macro, and the link memory's
output goes straight to the release engine beside it. The Liberty charges
1.345 pJ on every clock edge, so every macro clock passes a clock gate that is
open only when the macro is accessed.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) an lclk stage of 640 ps loses 20 ps to
setup uncertainty, about 45 ps to a flop's clock-to-output, about 20 ps to its
setup, 5% of the data path and of the unshared clock to the on-chip
variation derate, and up to 60 ps of skew between unrelated branches. That
leaves about 450 ps of logic and wire per stage. The release decision's
C4 registers sit in one cluster on one clock branch, which gives back most of
the skew. The tightest stages are the release decision (the C3 compares and
the C4 choice), the tag CAM with its encoder, the allocation search, and the
link memory's read address, whose setup in the macro's view is 50 ps.

The port budgets leave the block what the neighbor does not use, less the
uncertainty and the derate on the port register's own clock (5% of a 380 ps
insertion delay costs 19 ps). For the response input that is 640 - 256 - 20 -
19 = 345 ps, of which the register's setup and the input buffer take about
35 ps, so some 310 ps remain; the descriptor input and the response output
keep about 250 and 255 ps. Every port is therefore registered within a few
tens of microns of its pin. At the fast corner the same short paths need hold buffers, which
count against the 7% budget for hold-fixing area.

Hold
~~~~

Hold is closed at every corner in both modes on the extracted parasitics of
the final layout, with hold-fixing cells, which the hold repair names, under
7% of the standard-cell area. On Routing run 14 they take 5,769 cells and
474.8 um2, 3.14% (``make hold-report``):

============ ========= ===================== =================================================
Mode         Corner    Worst hold slack      Endpoint
============ ========= ===================== =================================================
func         SS        +27.3 ps              ``u_core.u_tracker.a2_line_match[95]`` scan input
shift        SS        +27.3 ps              the same, on tclk
func         TT        +16.4 ps              ``u_core.u_tracker.a2_line_match[95]`` scan input
shift        TT        +16.4 ps              the same, on tclk
func         FF        +10.3 ps              ``u_core.u_slot_table.tag_q[185][1]`` scan input
shift        FF        +10.3 ps              the same, on tclk
============ ========= ===================== =================================================

The flow repairs hold with a 10 ps margin over its own extraction, which the
repair stage on the routed database reaches at every corner on Routing run 14.
Sign-off's own extraction and derates read hold at FF as +8.9 ps in ``func``
and +8.2 ps in ``shift`` (Sign-off run 4).

Floorplan
---------

All wide traffic leaves and returns through the south edge, where both
neighbors abut, so the floorplan is built in bands from south to north. The
outline is 2.2:1 with the south edge long. The die is sized at the RTL
freeze so that cells and macros fill 62% of the core, 2.16 um inside the die,
each side snapped up to whole sites and rows: release 1.3's 11,998.7 um2 of
cells and 14,836.4 um2 of macros (26,835.1 um2) need a core of 43,282 um2,
which gives a die of 315.522 x 143.640 um (45,321.6 um2, within the limit of
45,400 um2) and a core of 311.202 x 139.320 um, 61.89% filled. These are
fixed figures of the flow, so a later netlist change moves neither the
outline nor the pins.

============== ===================================================================
Band           Contents
============== ===================================================================
south, 48 um   a 5.4 um channel along the edge, the FIFO row of nine 64x64
               macros on it between the NoC pins (west) and the link pins
               (east), and a 14.7 um strip above it, holding the port
               registers, arrival stages, merge logic and the FIFO read side
middle, 47 um  the buffer row: eight 64x256 macros in four bank pairs
north, 44 um   tracker and slot table, the ring node at the west edge, and at
               the east end the link memory with the release cluster and the
               release engine fenced beside it
============== ===================================================================

Every macro has its signal pins on its west edge (M4). A FinFET process keeps
its fins in one direction over the whole die, so no macro is turned by 90
degrees; each is placed as drawn or mirrored. The two macros of each buffer
bank face each other, one mirrored, across a shared pin channel of at least
10 um, and the FIFO macros stand in mirrored pairs around channels of 10 um in
the same way. Over a macro only M6 runs horizontally (the macros block M1 to
M4), so the floorplan keeps horizontal room beside the macro rows: the FIFO
read data leave at the bottom of each macro and run west to the NoC pins
through the channel under the FIFO row, and the buffer's read and write data
leave at the bottom of the buffer row into the strip above the FIFO row. The
wiring from the datapath to the buffer row otherwise crosses over the macros
on M5 to M7. The link memory stands at the east end of the north band, where
no east-west traffic crosses it, and the release cluster (C4 stage,
retiring slot, candidate) and the release engine are fenced west of its pin
channel, because the engine reads it every cycle without a register. Routing
run 2 gives the reasons for these choices. The pending vector and the C3
match registers are not fenced. Each of their 188 bits is read or set at its
own slot in the slot table, which spans the north band, and with both
vectors in the cluster their 376 nets crowded the north-east corner beyond
what detailed routing could close (Routing run 3). The FIFO read
pointer and read clock gate are no longer fenced beside the NoC pins, since
``noc_rsp_ready`` no longer reaches them (Routing run 3).

The NoC pins run in ascending bit order over the west part of the south edge
and the link pins over its east part, byte-interleaved by lane (byte 0 of
lanes 0 to 7, then byte 1, and so on). The ring enters on the west edge and
leaves on the east edge above the link memory, and the test pins and
``tclk`` are on the north edge. The order is generated into a committed pin-order file, which the
floorplan places from and the floorplan check compares against.

Signals route on M1 to M7. The power grid has M1 and M2 rails, straps on M5
to M7, an M8/M9 mesh fed as from the die's bumps, and straps over every macro
that join its M4 power pins from above.

Every macro's pins sit on the routing tracks: the M4 track grid (first track
at 12 nm, pitch 48 nm) through each pin's centre in y and the M5 grid in x.
Off the M5 grid the router jogs into a pin and breaks the M4 rules at the
macro's edge (Routing runs 4 and 6). Sites and M5 tracks coincide every
0.432 um, so the macros drawn as they are stand on both. A mirrored macro
whose width is not a whole number of those steps (the FIFO macros, 8.36 um)
keeps the tracks and stands a few nm off the site grid, inside its halo. In y
the rows and M4 tracks coincide only every 2.16 um; the bands keep their
sizes and the macros stand up to 24 nm above a row edge. Macros back to back
keep 72 nm between them, the M4 spacing to wide metal, since their
obstructions cover M1 to M4.

Every FIFO macro's read data pass west under FIFO 0 to the NoC side, and
FIFO 0's own come down from its pin edge into the same corner of the south
channel. Cells are kept out of the channel under FIFO 0, from 2 um west of
the macro to 1 um east of it, and out of the first 4 um of the strip over it,
so that the channel's M1 to M4 carry wires rather than cell pins. That corner
was the most crowded spot of every placement by the router's routability
estimate and held the last router violations of Routing run 10; with the
keep-outs, Routing run 14 routes without a violation.

The link memory's abstract starts its M4 supply stripes 48 nm inside the pin
edge, 24 nm past the pins' ends. A via from M5 onto a pin needs an M4 patch
for the layer's least area (0.002 um2), which the router lays toward the
stripes. An M5 obstruction 0.1 um wide over the pin column keeps the vias off
the pins, so every pin is reached along its own M4 track from the west
(Routing run 8 B).

Power grid
~~~~~~~~~~

The static drop may be 3% of 0.7 V, 21 mV, from the M9 straps, which take
the die's bumps, to any cell or macro pin. The block draws about 310 mA on
the workload of the power check (216.6 mW, Sign-off run 2). The FIFO macros
take the largest share for their area: the check charges each its Liberty
internal power, 1.345 pJ on every edge of each of its two clock pins, which
is 8.5 to 8.8 mW at full rate, and adds the specification's 1.0 mW. That is
about 13.5 mA for each macro and 120 mA for the row of nine, in 2% of the
die. Each macro takes its current through 18 pairs of M4 supply stripes,
1.536 um apart.

=========== ========================= ========================================
Layer       Core                      Over each FIFO macro
=========== ========================= ========================================
M1, M2      rails on every row        (none, the macro blocks them)
M5          0.12 um every 5.4 um      0.12 um every 2.7 um, joined to the
                                      stripes at every crossing
M6          0.288 um every 10.8 um    0.288 um every 4.32 um
M7          0.544 um every 21.6 um    0.544 um every 4.32 um, joined to M8
M8, M9      1.6 um every 10.8 um      as the core
=========== ========================= ========================================

With the core grid alone, a FIFO macro's current reached M7 only every
21.6 um and M8 every 21.6 um, through three M5 straps and the core's M6
straps, and the drop at the macros was 68 mV (9.7%, Sign-off run 2). In the
grid above, the M7 straps over each macro carry about 3.4 mA each from the
M6 straps straight up to M8. For a strap loaded evenly along its length and
fed at both ends every 10.8 um, the drop is the current per length times the
square of the span over eight, times the resistance per length: about
0.12 mA/um, 14.6 um2 / 8 and 0.74 ohm/um give 0.2 mV on M7. The M6 straps
(1.32 ohm/um) span 4.32 um between M7 straps and add about 0.2 mV, and the M8
straps, each carrying some 45 mA of the row to M9 straps every 10.8 um, add
about 1.4 mV. The vias and the macro's own M5 straps take most of the rest,
which leaves the macros well under the cells near the clock roots, whose
drop is set by the M1 and M2 rails. M8 and M9 carry no signals, so their
pitch costs no routing. Denser M5 straps over the FIFO macros (0.216 um every
2.16 um) lowered no drop and took the tracks that routing needed at the west
end of the FIFO row (Routing run 8). With this grid sign-off measured 2.76% on
VDD and 2.46% on VSS at 220.3 mW, the worst at cells just west of FIFO 0
(Sign-off run 3), and on Routing run 14, with the keep-outs at FIFO 0, 2.63%
and 2.31% at 218.2 mW, the worst at a leaf buffer of the lclk tree at the
east end of the north band (Sign-off run 4).

Clock gating
------------

Release 1.1 clocks about 19,000 flops on every lclk or nclk edge, although
most of them hold their value for many cycles. A slot row is written once per
ordered descriptor, a walk-queue entry once per linked release, and the
counter snapshot once every 2 us or so. From release 1.2 these groups take
their clock through gates of their own, library integrated clock gates (the
SLVT ``ICGx2``) behind ``rob_clock_gate``, as the memories already do. Each
gate drives no more than a leaf buffer would (at most 64 flops, all close
together), so that it takes a leaf buffer's place in the tree.

================= ============ ===== ============================ ====== ======================================
Group             Unit         Clock Registers per gate           Gates  Gate enable
================= ============ ===== ============================ ====== ======================================
slot rows         slot table   lclk  the tag (16 flops), hash       564  ``a2_valid`` and ``a2_slot == i``
                                     (24) or predecessor (8) of          (the table's ``alloc_take`` and
                                     one slot                            ``alloc_slot``)
walk-queue blocks release      lclk  8 entries of 8 bits (the       24   ``insert_q`` and
                  engine             last block 4 entries)               ``tail_q[7:3] == block``
counter holding   counter      lclk  one 32-bit word of the         10   ``request_seen`` and not
                  snapshot           holding register                    ``acknowledge``
================= ============ ===== ============================ ====== ======================================

That makes 598 gates over 10,848 flops. A row's tag, hash and predecessor
each have a gate, because each field sits beside its own compare or read
mux: with one gate per row, the first placement spread a row's 48 flops over
up to 220 by 137 um. Each gate's enable is the load condition that the
registers already had, and the registers keep that condition on their D input
as well. A gate that opens in a cycle where nothing is written therefore
changes only power, never a value. Every enable is a decode of lclk
registers. The slot rows' enable comes from the tracker's A2 registers, the
walk queue's from ``insert_q`` and ``tail_q``, and the holding register's
from the request synchronizer's output and the acknowledge register.

The enable is latched while the clock is low and must be there before the
gate's rising edge, which comes earlier than the flops' by the delay of the
gate and the wire under it. At SS the slot rows' enable takes about 250 ps (a
register, an 8-bit compare with a fanout of 188 across the north band, and an
AND) against about 470 ps available at lclk after uncertainty, derate and
the gate's own setup. The other enables have smaller fanouts.

Held groups that were left out:

* the arrival pipeline's data registers (C3 to C5) and the output queue's
  first two entries, which load in nearly every cycle at the workload's rate,
* the slot table's state bits, which change on arrivals, links and retires
  as well as at allocation, with the arrival known only late in the cycle,
* the descriptor words and the output queue's third entry on nclk (1.6 mW of
  clock-pin power together in Power run 1). Gated, they left the nclk
  registers 25 ps apart after the tree, where release 1.1 had 3 ps, and the
  NoC ports' budget paths into the output queue then missed by up to 36.5 ps
  (Clock tree run 3), so nclk stays ungated,
* the event counters, the register copies and the ring node, which are small.

The response buffer's read data is registered inside its macros, which sit
outside this plan.

Trees
~~~~~

A gate is an ordinary cell for the placer, so it lands among the flops that
it clocks. The tree builder treats each gate as a sink of the functional tree
and buffers under the gate only where its load needs it. It balances the gated
branches against the ungated flops, since both count towards the skew of the
domain (at most 60 ps). The gate stands in the place of a leaf buffer, so the
insertion delay grows by its delay over that of a buffer. The flow aims at
30 ps of skew at the tree stage, which leaves routing 30 ps of the limit. With
the gates the tree builder misses that aim: in Routing run 27 it left the lclk
registers 51 ps apart at the tree stage and clocked bank 3's gated branch
after every register, 391.5 ps after the root once routed, so the routed
skew must be watched against the limit of 60 ps.

In shift mode ``scan_en`` drives the test input of every gate, so every gate
passes ``tclk`` while the chains shift. In capture (``scan_mode`` high,
``scan_en`` low) the gates follow their enables as in function. The shift
constraints time the gates, with ``scan_en`` in its test-port budget. The
layout flow leaves ``scan_en`` free in shift mode, because the timer passes no
clock edge through a gate whose test input is a constant, although a high
test input opens the gate.

None of the gated groups has a reset. Their enables come from lclk registers
that the lclk reset clears, so the gates stay shut during that reset, and a
group written in the first cycle after the reset ends is loaded exactly as
before (the gate latches the enable in the low phase before that edge). No
gated clock reaches a synchronizer. The holding register starts the counter
copy, and it changes only under its old load condition, so the crossing's
rules hold as before.

Clock trees and scan
--------------------

Each functional clock passes its root mux and then gets its own tree, with at
most 60 ps of skew and, on lclk and nclk, at most 380 ps of insertion delay at
the slow corner, to match the neighbors. The tree builder aims at 30 ps of
skew, since routing and repair widened the lclk spread by about 20 ps over
the tree stage in Routing runs 2 and 3. Every macro clock pin is behind its
own clock gate, so the tree builder balances the macros with the registers
around them. The FIFO macros' write pins hang on the lclk tree and their read
pins on the nclk tree. The constraints are read again after the tree is
built, so that the port budgets count from the mean clock arrival, and once
more on the extraction of the route, so that the register that each budget
counts from is chosen on the arrivals that sign-off reads. On the routed
database the flow's skew stage spends part of the skew limit on late paths:
a bank pair's gate or a register that launches a missed path takes its
clock from one or two buffers higher in the tree, and a register that
captures one gets a clock buffer of its own, where the paths on the other
side keep their margin and the tree, macros included, stays within 57 ps. A
bank pair that the tree clocked past the tree's limits first moves up the
tree by the least step that brings it back inside, whatever its writes keep,
and the closing ECO repairs those. In Routing run 27 that took bank 3 from
391.5 to 374.4 ps, and the tree spreads 63.0 ps at SS, 3 ps over the limit
(``signoff/pending``).

Every flip-flop except the six of the three reset synchronizers, which have
an asynchronous reset and so no scan twin in ASAP7, is swapped for its scan
twin after the floorplan. After a first global placement the flops are
stitched by location into 16 chains of 1,193 or 1,194 flops (Routing run
27). A chain that
passes from one clock tree to another gets a lockup latch there, and no chain
ends on a synchronizer's first stage. Each chain's output passes an AND gate
with ``scan_mode``, so ``scan_out`` is low outside test. In shift mode ``tclk``
clocks every root. The design is one level, so no flat timing across a hierarchy is
needed.

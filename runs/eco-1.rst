ECO runs 1 to 4: SLOTS_PEAK on the routed layout of release 1.0
===================================================================

Release 1.1 adds the read-only counter word ``SLOTS_PEAK`` at 0x19. It is
taken into the layout of release 1.0 as an ECO on that release's final
database (``make route finish gds`` in release 1.1, stages ``eco_patch``,
``eco_route`` and ``eco_repair`` in ``flow/eco.mk``). The base is Routing run
16: release 1.0 rebuilt on this machine from its own sources with
``make base`` (commit 4bd6c4f, route_detail 2,050 s at 8 threads), which gave
the same figures as Routing run 14 (setup +1.5 ps at SS, hold +10.1 ps at FF,
106,676 cells of 15,139.9 um2, no router violation).

The patch is generated from the synthesized netlist of the 1.1 RTL by
``flow/eco_slots_peak.py``. The 97 registers that the released layout lacks
(``peak_q[31:0]``, ``peak_rise_q``, ``holding[319:288]`` and
``target_data[319:288]`` of the snapshot) are copied with the logic that
feeds them, cut at the registers that both netlists have. That logic comes
to 343 cells (132 of them inverters on the flops' QN outputs). The read of
the new word is an OR term of its own in front of each
``ring_out_data`` flop (5 cells of decode for a read of 0x19 performed here,
and a NOR2 and an OR2 per bit, 69 cells), because the new netlist rebuilds
the whole read multiplexer. Every cell of the patch is named
``eco_slots_peak_*``, and the registers keep their RTL names.

.. image:: eco-1-area.png
   :width: 640

The picture (``make eco-image``) is the north-west corner of the die, 63 by
51 um over the west ends of the buffer row: the released cells as outlines,
the patch's cells highlighted, and their nets but the clock leaves and scan
enables in yellow. Five of the 484 cells lie outside it, further south.

.. image:: eco-1-routed.png
   :width: 640

The whole die (``make routed-image``) is drawn with M1 to M3 only, since
signals fill M4 to M7 nearly everywhere. It shows the pin channels between
the buffer row's mirrored pairs and over the FIFO row.

Placement and scan
------------------

Each patch cell starts at the mean of the centres of its nets' other pins,
repeated 30 times, and is legalized with every released cell locked. The
legalizer moved 254 of the 482 cells over more than 12 rows, the farthest
(``target_data[297]``) by 30.9 um, because the counters and the snapshot sit
in a full part of the north-west band. Each new flop takes the clock leaf
net and the scan enable of the nearest released scan flop on the same clock
net of the new netlist, and goes into that flop's chain just ahead of it, so
that a flop of its own tree follows it and no chain ends on it. Chains 0, 1
and 2 took 38, 43 and 16 flops, and are now 1,224, 1,230 and 1,203 long
against 1,187 for the others. The chain report is rewritten for the scan
shift check, which passes all 16 chains.

Three forms of the RTL
----------------------

The first two forms of the register missed lclk by far at the ECO's global
route, with every released wire in place and the patch's nets estimated:

======== ==================================================== ========= ===========
ECO run  RTL form                                             WNS (ps)  TNS (ps)
======== ==================================================== ========= ===========
1        compare of SLOTS_IN_USE with the peak, and select    -118.6    -5,054
2        increment of the peak when the count stands at it    -181.8    -3,850
3        the rise registered, the count copied a cycle later  -54.8     -2,092
======== ==================================================== ========= ===========

The compare and select (commit 839cbca) had 12 levels from
``count_q[8][5]`` through a 32-bit magnitude compare to a select of fanout
32. The increment had a ripple carry of 15 AND levels. Since SLOTS_IN_USE
rises by one a cycle at most, the peak is passed only by a rise while the
count stands at it (commit 7b4c29b). That rise is registered, and in the
next cycle the count itself is the peak, which the register copies, so only
an equality compare remains ahead of a flop. The miss left in ECO run 3 was
the fanout of ``peak_rise_q`` (34 loads on an SDFHx1 and an INVx1, 428 ps
of the path), which the repair stage buffers.

Routing and repair
------------------

The patch stage destroys the wires of the 694 nets that gained or lost a
pin (482 new and 212 released) and routes them globally; its congestion
report was empty, so the ECO's routing started with no overflowed gcell
edge. The detailed route took 64 s and ended with no violation.

ECO run 3 left the repair stage free to move released cells, and its
legalizer moved 7 of them by up to 0.2 um to fit two slew buffers. ECO run 4
locks every released cell through the repair stage, so only the patch's
cells and the repair's own two buffers are placed; the repair's detailed
route then needed 9 passes to clear 68 violations around the buffers, and
ended with none. ECO run 4 is the layout of release 1.1.

=========================== ================= ================= =================
Item                        Release 1.0       ECO run 3         ECO run 4
                            (Routing run 16)                    (release 1.1)
=========================== ================= ================= =================
cells added                                   484               484
cells removed, resized                        0, 0              0, 0
released cells moved                          7                 0
nets rerouted (released)                                        626 of 110,029
router violations           0                 0                 0
setup SS func lclk          +1.5 ps           +0.9 ps           +1.5 ps
setup SS func rclk          +1,968.0 ps       +1,935.0 ps       +1,935.1 ps
hold FF func lclk           +10.3 ps          +10.3 ps          +10.3 ps
hold FF shift tclk          +10.1 ps          +10.1 ps          +10.1 ps
standard cells              106,676           107,160           107,160
cell area                   15,139.9 um2      15,208.8 um2      15,208.8 um2
hold cells                  3.14%             3.12%             3.12%
SLVT share                  19.76%            19.69%            19.69%
lclk skew, max insertion    32.0, 344.8 ps                      32.0, 344.8 ps
=========================== ================= ================= =================

Of the 626 released nets whose wires changed, 212 are nets that the patch
touched and 414 are neighbours that the detailed router moved while it
routed the new nets and the repair's buffers. The router gives no way to
hold those wires, so they are listed by name in the ECO report
(``make eco-report``). The sign-off command's own count of rerouted nets,
with the new nets, is 1,108.

From ``build/rob/layout/reports/eco_report.txt`` of ECO run 4::

    cells added        484
    cells removed      0
    cells resized      0
    cells moved        0
    nets added         484
    nets rerouted      626 of 110029 kept
    setup/func/SS/lclk                  1.5        1.5     +0.0
    hold/func/FF/lclk                  10.3       10.3     +0.0
    hold/shift/FF/tclk                 10.1       10.1     +0.0

Every other item of the table (each mode and corner, each clock) moved by
less than 0.1 ps, except rclk, whose read path to ``ring_out_data`` now
passes the OR term (setup at SS 33 ps lower, at +1,935 ps; hold at SS 2.5 ps
lower, at +51.7 ps).

Overflow before detailed routing
--------------------------------

The run table gives Routing run 14 one overflowed gcell edge. Its rebuild,
Routing run 16, ends global routing with none (``congestion: 0 overflowed
gcell edges`` in ``route_global.log``, and no congestion report written).
The router's last incremental pass, over 20 nets, first left an overflow of
3,464 and cleared it in its own rerouting passes (GRT-0752), and it warned
that 23% of the die asks for more than detailed routing can fill, up to
150% near (110.6, 46.7) um (GRT-9012). That point is the pin channel of the
second buffer pair, where it meets the strip over the FIFO row. The one edge
of the table's row was not found in any report of the rebuild, so where it
lay stays unrecorded. The ECO's own global route left no overflow (its
congestion report is empty), so its detailed route started with none.

Proofs and checks
-----------------

The final netlist of ECO run 4 was proved equal to the 1.1 RTL in 24 s
(``make equiv-routed``), and equal to the final netlist of release 1.0 once
the read select of the new word is tied inactive, in 56 s
(``make equiv-release``). Without the tie the two are found unequal, in
292 s (``make equiv-release-bad``, exit 1), so the new register and its read
are all that the ECO changed. The project's own checks passed 8 of 8 on ECO
run 4 (``make checks``), among them the scan shift of all 16 chains and the
clock trees (lclk skew 32.0 ps, insertion 312.8 to 344.8 ps). The frozen
check of the sign-off command found 484 cells added and none removed,
resized or moved, and failed only on the clock tree's 97 new registers,
which the configuration then listed by name.

Not checked
-----------

The patch stage's
first placement was judged by the global route's estimate only, and no
other placement of the patch was tried.

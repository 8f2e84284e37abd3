Correlation run 1: the flow's timing against sign-off's on Routing run 14
=========================================================================

The flow's final report on Routing run 14 gives +1.5 ps of setup slack at SS
in the functional mode, and sign-off's slack check gives +10.4 ps on the same
database (Sign-off run 4), both on the read path from bank 1 to the output
stage. We timed the released layout both ways, path by path, to find where
the 8.9 ps come from and whether the flow's figure can stand alone. The
layout is a rebuild of Routing run 14 by the released flow, whose final DEF
and database equal those of the release build byte for byte. Sign-off's
timing was run on its own from commit 224a7d9, whose constraints, flow
settings and reports are those of commit 7c0225e::

    signoff run signoff/rob.toml -j 2 --only slack
    PASS  slack        42 of 42 items passed, 1337 s
    figures: period_ns=0.64 setup_slack_ns=0.01039 hold_slack_ns=0.008166

Its figures equal those of Sign-off run 4 in every mode and corner.

Cause
-----

The whole difference comes from the parasitics. We ran the flow's own timing
session (``scripts/path_correlation.tcl`` in the router, with the flow's
settings, libraries, scenes and constraints) twice on the final database,
once with the flow's SPEF and once with sign-off's SPEF read into every
scene. With sign-off's SPEF the flow's session gives sign-off's figures. A
third session, OpenROAD's timer from the final DEF with one corner loaded,
as sign-off times, but with the flow's SPEF
(``scripts/path_correlation_openroad.tcl``), gives the flow's figures.

=================================== ============= =============== ===========
Worst slack (ps)                    Setup SS func Hold FF func    Hold FF
                                                                  shift
=================================== ============= =============== ===========
flow's session, flow's SPEF         +1.5          +10.3           +10.1
flow's session, sign-off's SPEF     +10.4         +8.9            +8.4
OpenROAD, one corner, flow's SPEF   +1.6          +10.3           not run
sign-off                            +10.4         +8.9            +8.2
=================================== ============= =============== ===========

Everything else agrees. Both read the same constraints, so the derates
(0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the three macros), the
uncertainty (20 ps setup, 8 ps hold) and the driving cells are the same, as
sign-off's effective constraints show. Both take the platform's typical-only
NLDM views of the macros, and the read arc of bank 1
(``u_high/rd_out[144]``) is 239.8 ps in both. Both read one extraction for
every corner: the flow reads its SPEF into all six scenes, and sign-off's
SS, TT and FF files are equal byte for byte. Sign-off's SEQ libraries are
copies without the clock gate's ``when`` condition, but the OpenROAD session
above read the platform's own and still matched the flow.

The two extractions use the same rules file (``rcx_patterns.rules``). The
flow's is the router's own, run on the database after fill. Sign-off's is
OpenROAD's, run on the DEF read back with the LEFs, with the cut resistances
set to 17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 ohm (V8, V9) and
coupling under 0.1 fF grounded. Over all 109,978 nets the flow's SPEF holds
7.8% more capacitance (287,667 fF against 266,924 fF). On the 28,909 nets
over 1 fF the flow's figure is 8.0% higher at the median and 0.1% to 19.3%
higher from the 5th to the 95th percentile. On the nets we read it books
more of each net to ground and less to its neighbours, and the resistance
agrees within 2%. The flow's cells therefore see more load and are slower, which
makes its setup pessimistic and its hold optimistic.

Wire delays go either way. Sign-off's networks have fewer and longer
segments (23 against 59 from bank 1's ``rd_out[222]`` to its far load), and
with the capacitance further out their Elmore delay on long nets is often
the longer one, on data nets and on the clock tree's. The lclk port net has
22% less capacitance in the flow's SPEF. That moves launch and capture alike
(by 5.9 and 5.4 ps up to the common pin of the worst path), and the
reconvergence credit takes it back.

========================================= ======= ========== ======= =========== ====== ========== =========== ===============
Net                                       C flow  C sign-off Cc flow Cc sign-off R flow R sign-off Elmore flow Elmore sign-off
========================================= ======= ========== ======= =========== ====== ========== =========== ===============
lclk port to the root buffer              7.11    9.08       2.01    4.29        862    865        2.9         5.1
lclk tree after the mux                   15.21   14.48      4.67    5.24        1702   1709       13.9        14.9
lclk tree to the bank 1 gate              33.99   33.49      16.29   19.81       2625   2644       6.9         8.1
lclk tree to the output stage             33.99   33.49      16.29   19.81       2625   2644       12.3        15.8
rd_out[144] of bank 1                     26.90   25.24      14.64   18.17       2420   2443       30.9        30.1
_2259_ to rebuffer26956                   13.50   12.67      7.19    9.02        1229   1246       7.7         7.8
rebuffer26956 to _2260_                   34.28   32.70      17.71   23.17       3482   3547       65.8        65.0
_2260_ to _2261_                          3.38    3.17       1.35    1.90        451    456        0.8         1.0
rd_out[222] of bank 1                     38.71   39.00      19.93   23.68       2698   2712       49.9        55.7
========================================= ======= ========== ======= =========== ====== ========== =========== ===============

Capacitance (C total, Cc coupling) is in fF, resistance in ohm and the Elmore
delay to the listed load in ps, on the wire alone. ``scripts/spef_net_compare.py``
made the table from the nets in ``scripts/correlation_nets.txt``.

The worst path
--------------

The report lines of the two tools on the worst path, flow first::

    1    9.5   46.9   17.6   17.6 ^ lclk (in)
                                 1.5   slack (MET)

    1   11.4301    0.0546    0.0272    0.0272 ^ lclk (in)
                                       0.0104   slack (MET)

The parts of the path in the flow's session, on each SPEF:

============================== ================= =====================
c6_data[400], ps               flow's parasitics sign-off's parasitics
============================== ================= =====================
launch clock latency           371.6             376.2
of it, to the common pin       51.8              57.7
data path cells                452.4             447.2
data path wires                103.9             102.4
data arrival                   927.9             925.7
capture clock latency          295.6             302.1
of it, to the common pin       45.3              50.7
reconvergence credit           33.3              33.6
uncertainty                    -20.0             -20.0
setup time                     -19.4             -19.6
slack                          1.5               10.4
============================== ================= =====================

Of the 8.85 ps, the data path's cells give 5.2 ps and its wires 1.5 ps. The
clock branches give 2.5 ps (the macro's clock arrives 1.3 ps earlier after the
common pin in sign-off's timing, and the register's 1.2 ps later), the clock
root takes back 0.1 ps and the setup time 0.2 ps.

Path by path
------------

The table holds sign-off's 20 worst setup endpoints at SS in the functional
mode, with both slacks and the difference (sign-off's less the flow's) split
by where it arises. Every share is in ps of slack, positive where sign-off's
slack is the larger. Root is the common clock path with the reconvergence
credit, Launch and Capture are the clock branches after it (for a port, the
reference pin's clock and the input delay), Cells and Wires are the data
path, and Check is the setup time and uncertainty. These five come from the
flow's session on the two SPEFs. Timer is what is left: sign-off's own slack
less the flow's session on sign-off's SPEF.

== ========================= ============================= ==== ======== ===== ==== ====== ======= ===== ===== ===== =====
#  Endpoint                  Start                         Flow Sign-off Diff  Root Launch Capture Cells Wires Check Timer
== ========================= ============================= ==== ======== ===== ==== ====== ======= ===== ===== ===== =====
1  output_stage.c6_data[400] buffer.g_bank[1].u_ram.u_high 1.5  10.4     +8.8  -0.1 +1.3   +1.2    +5.2  +1.5  -0.2  -0.0
2  output_stage.c6_data[452] buffer.g_bank[1].u_ram.u_high 1.9  10.9     +9.0  -0.1 +1.3   +2.0    +6.8  -0.7  -0.2  +0.0
3  output_stage.c6_data[342] buffer.g_bank[1].u_ram.u_high 4.1  11.8     +7.7  -0.1 +1.3   +2.0    +6.3  -1.5  -0.3  +0.1
4  out_queue.entry[2][148]   port noc_rsp_ready            10.2 12.1     +1.9  +0.0 -0.3   +0.4    +1.9  -0.3  -0.1  +0.4
5  output_stage.c6_data[478] buffer.g_bank[1].u_ram.u_high 13.9 12.4     -1.5  -0.1 +1.3   +2.0    +3.7  -8.3  -0.1  +0.2
6  output_stage.c6_data[491] buffer.g_bank[1].u_ram.u_high 2.9  13.2     +10.3 -0.1 +1.3   +1.9    +6.6  +0.6  -0.1  +0.1
7  out_queue.entry[2][179]   port noc_rsp_ready            12.1 13.5     +1.4  +0.0 -0.3   +0.3    +1.7  -0.3  -0.2  +0.4
8  out_queue.entries[1]      port noc_rsp_ready            11.5 13.5     +2.0  +0.0 -0.3   +0.3    +2.1  -0.3  -0.1  +0.4
9  out_queue.entry[2][178]   port noc_rsp_ready            11.8 14.1     +2.3  +0.0 -0.3   +1.0    +1.7  -0.3  -0.1  +0.4
10 out_queue.entry[2][170]   port noc_rsp_ready            11.9 14.1     +2.2  +0.0 -0.3   +1.0    +1.7  -0.3  -0.2  +0.4
11 out_queue.entry[0][328]   port noc_rsp_ready            12.5 14.6     +2.1  +0.0 -0.3   +0.4    +1.8  -0.3  -0.3  +0.7
12 out_queue.entry[0][322]   port noc_rsp_ready            12.5 14.6     +2.1  +0.0 -0.3   +0.4    +1.9  -0.3  -0.3  +0.7
13 out_queue.entry[0][326]   port noc_rsp_ready            12.6 14.7     +2.1  +0.0 -0.3   +0.4    +1.8  -0.3  -0.3  +0.7
14 out_queue.entry[0][273]   port noc_rsp_ready            13.2 14.7     +1.5  +0.0 -0.3   +0.3    +1.8  -0.3  -0.6  +0.6
15 output_stage.c6_data[489] buffer.g_bank[1].u_ram.u_high 4.1  14.7     +10.6 -0.1 +1.3   +1.8    +6.4  +1.3  -0.2  +0.1
16 out_queue.entry[0][282]   port noc_rsp_ready            12.8 14.8     +2.0  +0.0 -0.3   +0.4    +1.8  -0.3  -0.2  +0.6
17 out_queue.entry[0][268]   port noc_rsp_ready            12.8 14.8     +2.1  +0.0 -0.3   +0.3    +2.0  -0.3  -0.4  +0.7
18 out_queue.entry[2][425]   port noc_rsp_ready            12.5 14.9     +2.4  +0.0 -0.3   +0.5    +2.5  -0.4  -0.5  +0.6
19 out_queue.entry[0][286]   port noc_rsp_ready            13.1 15.1     +2.0  +0.0 -0.3   +0.4    +1.8  -0.3  -0.2  +0.6
20 out_queue.entry[0][269]   port noc_rsp_ready            14.2 15.6     +1.4  +0.0 -0.3   +0.3    +1.7  -0.3  -0.6  +0.6
== ========================= ============================= ==== ======== ===== ==== ====== ======= ===== ===== ===== =====

The flow's own 20 worst endpoints are 19 read paths of the buffer and the
port path to ``out_queue.entry[2][148]``. Sign-off is higher on every one of
them, by 1.9 to 24.8 ps, mostly through the cells (1.9 to 17.3 ps), and on a
read of bank 3 (``c6_data[144]``) through the wires (15.1 ps). Only 6 of them
are also among sign-off's 20 worst.

The Timer column stays within 0.7 ps here. Most of it is the port budgets'
reference pin: the flow's session picks one register for all three corners
(``u_out_queue.entry[0][124]`` for nclk) and sign-off one for each corner
(``u_out_queue.entry[2][408]`` at SS). With the flow's SPEF, OpenROAD's
one-corner session matched the flow's within 0.15 ps on 17 of 37 listed
setup endpoints and within 0.9 ps on all but one. That one is
``c6_data[326]`` (4.1 ps), where the router's timer gives the B2 to Y rise of
an ``AO332x2_ASAP7_75t_SL`` 67.4 ps and OpenROAD 63.5 ps at the same input slew
(20.9 ps) and load (14.7 fF).

Is the flow's figure pessimistic?
---------------------------------

On average, yes, but not path by path. The spread below takes every
endpoint within 100 ps of failing in the flow's timing and gives sign-off's
slack less the flow's. The last column is the part from the parasitics
alone.

============ ========= ===== ===== ==== =============== =======================
Flow slack   Endpoints Least Most  Mean Flow optimistic Least, parasitics alone
============ ========= ===== ===== ==== =============== =======================
under 20 ps  358       -1.5  +24.8 +4.1 1               -1.6
under 50 ps  2153      -3.3  +30.4 +3.9 14              -3.8
under 100 ps 7364      -9.1  +30.4 +7.8 139             -9.1
============ ========= ===== ===== ==== =============== =======================

Where the flow is optimistic, sign-off's extraction gives a long net more
wire delay (row 5 above, and the three worst cases below). On this layout a
flow slack of at least +3.3 ps would have meant a clean sign-off for every
endpoint. The +1.5 ps of Routing run 14 passed because the endpoints within
3.3 ps were all cell-heavy reads of bank 1, on which the flow is 8.8 to
21.8 ps pessimistic. The flow's setup figure can stand alone only with such
an allowance, and the allowance holds for this layout only.

= ========================== ===================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
# Endpoint                   Start                 Flow Sign-off Diff Root Launch Capture Cells Wires Check Timer
= ========================== ===================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
1 depcheck.c5_data[244]      depcheck.c4_data[244] 72.6 63.5     -9.1 -0.0 -3.2   +0.9    +2.7  -8.9  -0.6  -0.0
2 depcheck.c5_data[102]      depcheck.c4_data[102] 98.6 90.4     -8.2 -0.0 -3.2   -0.9    +3.2  -7.7  +0.7  -0.3
3 tracker.a2_line_match[166] tracker.a1_hash[4]    71.5 66.1     -5.4 -0.0 -1.3   -0.5    +1.6  -5.8  -0.1  +0.7
= ========================== ===================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====

Hold at FF
----------

For hold the flow is optimistic, and the sign of the difference is steady
near the limit. Its worst figures are +10.3 ps (func) and +10.1 ps (shift),
against sign-off's +8.9 and +8.2 ps. Sign-off's capture clock arrives 1.2 to
3.8 ps later after the common pin, through the longer wire delay of its clock
nets, its launch clock up to 2.5 ps later, which gives part of it back, and
its cells are up to 1.3 ps faster. These are sign-off's ten worst in each
mode:

== ============================ ================================= ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
#  Endpoint                     Start                             Flow Sign-off Diff Root Launch Capture Cells Wires Check Timer
== ============================ ================================= ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
1  slot_table.tag_q[185][1].SI  slot_table.tag_q[185][4]          10.3 8.9      -1.4 +0.0 +0.6   -1.4    -0.6  +0.0  -0.0  -0.0
2  output_stage.owed_q[5].SI    slot_table.hash_q[51][0]          10.6 10.1     -0.4 +0.1 +2.5   -2.9    -0.2  +0.0  +0.0  +0.1
3  tracker.a2_line_match[95].SI tracker.a2_line_match[175]        10.5 10.2     -0.3 +0.2 +1.7   -1.9    -0.3  -0.0  -0.0  +0.0
4  slot_table.arrived_q[165].SI tracker.a2_line_match[125]        10.5 10.3     -0.2 +0.2 +1.7   -1.9    -0.2  +0.0  +0.0  +0.0
5  slot_table.tag_q[2][1].SI    depcheck.c3_match[180]$_SDFF_PP0_ 12.3 10.7     -1.6 +0.3 +2.4   -2.7    -1.3  -0.0  -0.2  -0.0
6  depcheck.c5_data[440].SI     depcheck.c3_match[50]$_SDFF_PP0_  11.7 10.7     -1.0 +0.3 +2.5   -2.7    -1.0  -0.0  +0.0  -0.0
7  slot_table.pred_q[91][6].SI  slot_table.pred_q[94][6]          11.7 11.0     -0.8 +0.0 +1.0   -1.3    -0.5  -0.0  -0.0  -0.0
8  slot_table.tail_q[86].SI     depcheck.c3_match[8]$_SDFF_PP0_   11.4 11.1     -0.3 +0.1 +1.1   -1.2    -0.3  -0.0  +0.0  +0.0
9  depcheck.c5_data[79].SI      depcheck.c5_data[85]              13.9 11.2     -2.7 +0.0 +0.5   -2.9    -0.3  +0.0  +0.0  +0.0
10 slot_table.tag_q[51][8].SI   slot_table.tag_q[122][6]          12.0 11.4     -0.6 +0.1 +2.4   -2.9    -0.3  +0.0  -0.0  +0.1
== ============================ ================================= ==== ======== ==== ==== ====== ======= ===== ===== ===== =====

== =========================== ======================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
#  Endpoint (shift)            Start                    Flow Sign-off Diff Root Launch Capture Cells Wires Check Timer
== =========================== ======================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====
1  depcheck.c2_data[490]       port lnk_rsp_data[490]   11.2 8.2      -3.0 -0.1 +1.5   -3.8    -0.4  -0.0  +0.0  -0.2
2  depcheck.c2_data[473]       port lnk_rsp_data[473]   10.8 8.3      -2.5 -0.1 +1.5   -3.4    -0.3  +0.0  +0.1  -0.2
3  depcheck.c2_data[415]       port lnk_rsp_data[415]   11.0 8.4      -2.6 -0.1 +1.5   -3.4    -0.4  -0.0  +0.0  -0.2
4  depcheck.c2_data[31]        port lnk_rsp_data[31]    11.0 8.6      -2.5 -0.1 +1.5   -3.4    -0.3  +0.0  +0.1  -0.2
5  depcheck.c2_data[297]       port lnk_rsp_data[297]   11.7 8.6      -3.1 -0.1 +1.5   -3.8    -0.4  -0.0  +0.0  -0.2
6  depcheck.c2_data[159]       port lnk_rsp_data[159]   11.3 8.7      -2.6 -0.1 +1.5   -3.4    -0.5  -0.0  +0.2  -0.2
7  slot_table.tag_q[185][1].SI slot_table.tag_q[185][4] 10.3 8.9      -1.4 +0.0 +0.5   -1.4    -0.6  +0.0  -0.0  -0.0
8  depcheck.c2_data[114]       port lnk_rsp_data[114]   11.7 8.9      -2.7 -0.1 +1.5   -3.7    -0.2  +0.0  +0.0  -0.2
9  depcheck.c2_data[89]        port lnk_rsp_data[89]    11.4 9.2      -2.3 -0.1 +1.5   -3.4    -0.3  +0.0  +0.3  -0.2
10 depcheck.c2_data[452]       port lnk_rsp_data[452]   11.1 9.2      -1.9 -0.1 +1.5   -3.0    -0.4  -0.0  +0.3  -0.2
== =========================== ======================== ==== ======== ==== ==== ====== ======= ===== ===== ===== =====

Over every endpoint within 20 ps of failing in the flow, the flow is
optimistic on 1,277 of 1,338 in func (by 0.5 ps on average, 5.6 ps at most)
and on 1,534 of 1,639 in shift (5.6 ps at most). The flow repairs hold with
a margin of 10 ps, which covers this. A flow hold figure of +6 ps or more
would have meant a clean sign-off on this layout. The reference pins of the
port budgets matter more for hold. With the flow's SPEF, OpenROAD's one-corner
session at FF counts the lclk budgets from ``u_core.u_slot_table.tag_q[69][6]``,
whose clock arrives 5.0 ps earlier than at the flow's
``u_core.u_release.queue_q[104][0]``, and it gives the func hold paths from
``lnk_rsp_*`` 3.9 ps less slack than the flow (about 40 ps of slack there).

Overflow when detailed routing started
--------------------------------------

The runs table gives Routing run 14 one overflowed gcell edge, but the global
route that its detailed route started from has none. This rebuild's global
route database equals that of the release build byte for byte, and the
stage's log and congestion report read::

    [WARNING GRT-9012] 23% of the die asks for more than detailed routing can fill,
      up to 150% near (110.6, 46.7) um. With 30835 tracks over 115% and 0 gcell
      edges short of free tracks ...
    congestion: 0 overflowed gcell edges
    overflowed gcell edges: 0

So there is no edge to place. The most crowded spot by the router's estimate
is at (110.6, 46.7) um, at the top of the south band. It lies 3.6 um below
the buffer row (whose macros start at y 50.26 um), 1.8 um west of the pin
channel between bank 1's two macros (x 112.35 to 122.63 um, a placement
keep-out), below the east end of ``g_bank[1].u_ram.u_high``, and 11 um above
FIFO 1 (x 106.70 to 115.06 um, top at y 35.58 um). Both of bank 1's macros
face their pins into that channel, and their read data pass this spot on
their way to the output stage's registers in the south band. The worst
setup path's repeater (``rebuffer26956``) is placed at (104.9, 44.6) um. The
only short edges in the rebuild come later, in the repair stage's
incremental global route after detailed routing (2 gcell edges short of
free tracks, ``GRT-0115``, with no place given), and detailed routing closed
them. Routing runs 13 and 15 were not rebuilt, so their figures of one edge
could not be checked.

Not checked
-----------

Only setup at SS in the functional mode and hold at FF in both modes were
compared path by path, and the spreads stop at endpoints within 100 ps of
failing. TT was only compared on the worst slack (the flow's
session on sign-off's SPEF gave +83.3 ps, as sign-off did), and recovery, removal and
the output paths were not compared. Why the router's extraction books more
capacitance to ground was not found, since only the two SPEF files were read.
The net table covers nine nets, and the totals cover every net. The OpenROAD
session was not run in shift mode. Every figure through the macros rests on
their typical-only views and is an estimate. The allowances above
(+3.3 ps for setup, +6 ps for hold) were measured on this one layout and
were not tried on another.

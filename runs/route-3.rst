Routing run 3: crowding in the north-east corner
================================================

This study took the flow of commit 61519fb (the RTL frozen at 083db9e, the
FIFO read side no longer fenced, a skew aim of 30 ps) through detailed
routing, found why it did not close, and judged four changes at global route.
Every run is ``make place cts route-global`` on the same netlist of 82,520
cells, and a detailed route where the table says so. The base and C ran at 8
threads and A and B at 6. C at 6 and at 8 threads gave the same global routes
to the last figure, and the base gave the same global route and the same
9,113 violations in two sessions, so these runs repeat exactly.

Base
----

After repair on the global routes the base had no overflowed gcell edge and
setup at -22.9 ps, but the router warned that 28% of the die asked for
more than detailed routing could fill, with 43,578 tracks over 115% and the
densest spot at 156% near (286.1, 118.6) um, in the north-east corner.

The detailed route (1,173 s) stopped after seven rounds with 9,113
violations, the count falling from 9,195 to 8,612 in its last 16 passes.
About 6,700 of them lay at x = 280 to 300 um and y = 100 to 130 um, at the
top of the release cluster.

Before repair the router's figure was 4,139 tracks over 115%, with the worst
spot at the FIFO row's west mouth. Repair made it ten times worse. It met a
first-route setup of -195.0 ps (TNS -45.8 ns, 1,112 endpoints) by resizing
28,172 cells and adding 2,357 buffers, and most of that work went into the
release cluster, where the worst paths ended. The cluster's tiles filled to
82 to 96% of their area while the rest of the north band stood at about 70%.

The cause is what the cluster held. The pending vector (188 bits) and the C3
match vector (188 bits) were fenced into the cluster's 16 x 16 um box, but
every bit of them is read or set at its own slot in the slot table, and the
slot table spans the north band from x = 42 to 272 um (the 10th and 90th
percentile of its cells). The worst first-route path shows it. It runs from
the tracker's ``a2_tag_group[2]`` to ``pending_q[145]`` and loses 212 ps in
one AOI21 at the end of a long wire into the box. So 376 long nets, with the
buffer trees that repair built on them, all met in one corner.

Variants
--------

- A: the cluster fence made exclusive, so that no other cell may stand in
  the box.
- B: A with a placement density of 0.55 in place of 0.65.
- C: the pending vector and the C3 match vector left out of the cluster. The
  C4 stage, retiring slot and candidate stay fenced.
- D: C with a link memory pin channel of 6 um in place of 3 um (see below).

Results at global route after repair, slow corner for setup. Tracks over
115% and the densest spot are the router's figures of what detailed routing
can fill. The clock columns give the lclk registers' mean arrival and spread:

========= ======== ======== ========= ========= ========= ========== ============== =============== ==============
Run       WNS (ps) TNS (ns) Hold (ps) Overflow  Tracks    Densest    Hold cells     lclk (ps)       Placed lclk
                                                over 115%                                           (ps)
========= ======== ======== ========= ========= ========= ========== ============== =============== ==============
base      -22.9    -0.23    +8.3      0         43,578    156%       3.30%          343.1 / 57.3    -18.5
A         -61.1    -2.05    +0.7      0         40,591    158%       3.91%          380.3 / 59.8    -18.5
B         -109.7   -17.58   +3.3      1         59,461    155%       3.93%          369.7 / 99.7    -20.6
C         -33.3    -1.78    +7.8      0         12,950    142%       4.08%          328.2 / 34.6    -27.7
D         -49.5    -0.91    +1.8      4         35,204    151%       3.08%          342.6 / 36.0    -4.7
========= ======== ======== ========= ========= ========= ========== ============== =============== ==============

The densest spot of the base, A and B is the top of the release cluster
((286.1, 118.6), (285.0, 120.8) and (286.1, 124.3) um). In C it moved to
the south-west corner of buffer bank 1 at (101.5, 52.4) um, the same place
as before repair. A keeps other cells out of the box, but repair still puts
its buffers on the cluster's nets around it, so the spot only moves up by
2 um. B spreads the north band into its last free rows and packs the rest
harder. C removes the cause and cuts the crowded tracks by a factor of 3.4,
at a cost of 10 ps of setup on global routes. Its worst path is now the
tracker's hash compare (``a1_hash[13]`` to ``a2_line_match[43]``, -33.3 ps),
a broadcast over the whole slot table that no placement can shorten.

Detailed routes
---------------

C closed to 846 violations in 187 s, where the base had stopped at 9,113.
The router judged the rest fixed in place, at obstructions, pins or supply
wires, most of them over the link memory.

294 of the 846 lie on the link memory's west edge (x = 302.93 to 302.99 um),
on M4 between the wires into its pins and its own supply stripes. 462 lie
round FIFO macro 0 and the south-west corner of buffer bank 1 (x = 90 to
150 um), and 90 elsewhere. The link memory's violations come from its
abstract. In ``fakeregfile_128x64`` the supply stripes on M4 start 48 nm
inside the west edge and the signal pins, 24 nm wide, stand on the edge at a
pitch of 0.144 um, so some pins lie on the same track as a stripe's end and
24 nm from it. A wire ending on such a pin breaks the end-of-line rules of M4
against the stripe whatever its route. The FIFO macros (``fakeregfile_64x64``)
start their stripes 96 nm in and have three or fewer violations each.

A second call of the router on C's routed database, given a time limit, took
the macro-free violations from 552 down to about 100 within a minute. The
link memory's stayed at 294 to 318, the same as before. That is the repair
stage of the flow now (Routing run 4).

D widened the link memory's pin channel from 3 to 6 um, to see whether more
room in front of the pins would help. It moved the cluster and the release
engine 3 um west, into the slot table's east end, and made things worse: on
global routes setup fell to -49.5 ps with 35,204 tracks over 115% (densest
151% near (102.6, 46.7) um), and the detailed route stopped at 10,617
violations. The pins' violations do not come from a lack of room in front
of them.

Decision
--------

C is the flow's floorplan from this run on. The pending and match vectors are
placed freely and the cluster keeps the C4 stage, the retiring slot and the
candidate. The specification's Floorplan section says so.

Not run
-------

No sign-off check ran on these databases, and A and B were not routed in
detail. All slacks here rest on wires estimated from the global routes, and
every path through a macro rests on typical-only views, so they are
estimates. Two runs of the previous floorplan from the same RTL, one with the
FIFO read side fenced and one with a link pin channel of 8 um and a cluster
density of 0.4, were made in an earlier session on another machine. Their
databases are lost and they are not in the table.

Routing run 1
=============

This run took the clock tree of Clock tree run 1 (79,953-cell netlist, 188
slots) through global routing with timing repair (``flow/route_global.tcl``,
205 s at 8 threads) and into detailed routing (``flow/route_detail.tcl``), which
we stopped after 14 of its iterations because it was not converging. The run
did not reach fill, the final DEF or the GDS, and no sign-off run was made on
it. Global routing judges the floorplan first, so most of this record is about
where the routes found no room.

Congestion
----------

The first global routes, on the netlist of the hour before, overflowed 1,147
gcell edges, all but three horizontal and all between x = 150 and 170 um, from
the south edge to the north edge. The link memory stood at mid-width on top of
the buffer row, which stood on top of FIFO macro 4. The macros block M1 to M4,
so in that column horizontal wires had only M6 over 108 of the core's 137 um,
while about 3,460 nets cross it, as many as at x = 200 um, where the column
had no overflow. We moved the link memory (and with it the release cluster,
which the floorplan places beside it) to stand over the FIFO channel nearest
mid-width, so that no column stacks three macros. Overflow fell to 58 edges.

The global routes still detour heavily. In that trial the router's wire length
was 1.84 m against about 1.1 m of placed half-perimeter, and one net of the
512-bit write data, on the way from ``c4_data[281]`` to the buffer, with its
three pins within 65 um of each other at y = 35 um, was routed over 318 um,
188 um of it on M5 and M7 over the buffer row and back. The picture shows why.
It gives the share of the horizontal tracks in use (M2, M4 and M6 together at
the top, M6 alone at the bottom) over the global routes of this run, green
under 60%, yellow and orange up to 100% and red above, with the macros
outlined in white.

.. image:: route-1.png

Over the macro rows M6 is the only horizontal layer, and it is full in three
columns:

- the west end of the FIFO row (x = 90 to 112 um), where the read data of the
  FIFO row travel west to the output queue and the NoC pins,
- FIFO macros 4 and 5 below the link memory (x = 150 to 180 um),
- the east end of the FIFO row (x = 205 to 225 um), where the link data enter
  from the port registers.

Between the FIFO row and the buffer row the south band leaves a strip of 6 um
(five rows), whose horizontal layers are 68 to 72% used on average. The
buffer row's own pin channels (review S5) stay clear:

::

    overflowed gcell edges: 520
    buffer channel x 35.41 to 45.58, y 36.16 to 82.99, with 5 um around: 0 horizontal, 0 vertical
    buffer channel x 112.09 to 122.26, y 36.16 to 82.99, with 5 um around: 3 horizontal, 0 vertical
    buffer channel x 188.77 to 198.94, y 36.16 to 82.99, with 5 um around: 0 horizontal, 0 vertical
    buffer channel x 265.45 to 275.62, y 36.16 to 82.99, with 5 um around: 0 horizontal, 0 vertical

     x (10 um) ...   90  100  110 ...  150  160  170
      30             10   34    2        8    9    .
      20             15   93    .       12   36   40
      10             14   62    .        6   10   10
       0             12   94    .        6   14    5

The vertical layers have room everywhere (M3, M5 and M7 are at most 73% used
in any band). The placement adds to the east-west traffic: the release
engine's 6,549 cells sit at the east edge (half of them beyond x = 293 um),
about 125 um from the link memory, whose read data they take without a
register.

Repair on global routes
-----------------------

The first global-route stage repaired setup and then hold in two calls. The
setup repair reached -31 ps on the routes it started from, and was then taken
back whole because it cost hold slack::

    RSZ-9930 The repair is taken back (WNS -69.446, TNS -1330.9, area +1.6%): it cost hold slack.

Setup and hold are now repaired in one call, which keeps the repair. It still
does not hold once the changed nets are routed again: the new buffers and
larger cells sit in the full columns, and their nets detour as before.

Results
-------

Global routing, slow corner unless named, estimated from the global routes.
Overflow counts the gcell edges in the router's congestion report:

=================================== ========= ========== ========= ======== ==========
Trial                               Overflow  WNS (ps)   TNS (ns)  Hold FF  lclk skew
=================================== ========= ========== ========= ======== ==========
link memory at mid-width (1)        1,147     -533.5     -251.3
link memory over FIFO channel (1)   58        -494.8     -206.7
same, south band 40 um (1)          165       -313.3     -121.3
moved, repair in two calls (2)      78        -491.4     -133.3    +3.7
moved, repair in one call (2)       742       -396.0     -60.2     +3.9
this run, first routes              76        -444.6     -220.1    -15.8    74.4
this run, after repair              520       -491.4     -98.3     -14.9    74.1
=================================== ========= ========== ========= ======== ==========

(1) On the 80,024-cell netlist with the trial scripts, first routes without
repair. (2) On the 80,024-cell netlist with the stage scripts, after repair
and the second routes.

Per scene after repair (ps):

============== ============= ============= ============ ============
Scene          Setup WNS     Setup TNS     Hold WNS     Hold TNS
============== ============= ============= ============ ============
func, SS       -491.4        -98,307.9     20.3         0
func, TT       -397.6        -21,191.3     1.4          0
func, FF       -380.6        -10,678.7     -14.9        -52.8
shift, SS      4347.8        0             20.3         0
shift, TT      4451.7        0             3.4          0
shift, FF      4507.9        0             -21.4        -65.8
============== ============= ============= ============ ============

The clock trees lost their margins on the global routes. At the slow corner
lclk has a mean insertion of 392.6 ps (307.9 ps on placed wires) and a spread
of 74.1 ps, over the specification's 380 ps and 60 ps. nclk has 224.7 ps and
61.7 ps. The lclk root runs from its pin (x = 219.9 um on the south edge)
over the east end of the FIFO row to its mux at (164.4, 30.2) um, both in full
columns, and the mux now drives its root buffer through 16.3 fF with a slew of
98 ps.

Hold buffers are 6,542 cells and 532.0 um2, 3.65% of the 14,573.0 um2 of
standard cells. SLVT cells are 16.9% of the standard cells.

The release decision's worst path runs from ``u_core.u_depcheck.c3_match[136]``
to ``u_core.u_depcheck.c4_pred_pending`` and misses by 183.4 ps. Two inverters
of the match-vector broadcast take 175 ps between them on detoured wires::

     2   22.4  110.2   39.2  549.7 v rebuffer39712/Y (INVx2_ASAP7_75t_L)
     9   14.8  138.9  135.8  685.5 ^ rebuffer39713/Y (INVx2_ASAP7_75t_R)
                            -183.4   slack (VIOLATED)

Detailed routing
----------------

We started detailed routing on this result to see how the router meets the
full columns. It began with 331,164 violations and had 88,067 left after 14
iterations (about 8 minutes), falling by 5 to 10% an iteration. Half of them
were shorts on M6::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Cut Spacing          0    107      0   1372      0   1391      0   3542      0   3066      0
    Metal Spacing     1584      0    923      0   3376      0   1902      0   7271      0    700
    Short             3616      0   1676      0   4477      0   3095      0  45786      0   4137

We stopped it there. A route that leaves the floorplan as it is cannot reach
zero violations, and no setting of the routing stages adds horizontal tracks
over the macros.

What it needs
-------------

The fix belongs to the floorplan and placement, and changes the plan's
floorplan, so it should go through review first. These measurements bound it:

- The horizontal traffic of the south band needs more than a 6 um strip and
  M6 over the FIFO row. A 40 um south band took 90 ps off the first routes'
  worst slack, but moved overflow into the shorter north band.
- The FIFO row's two ends, where the NoC and link data meet it, need
  horizontal room on M2 and M4 beside the macros.
- The release engine belongs beside the link memory, not at the east edge.

Not run
-------

Detailed routing did not finish, so there is no routed database, router DRC
count at the end, antenna check, fill, final DEF or GDS from this run, and no
sign-off run (slack, electrical or clocks), and no picture of a routed layout.
The picture above shows the global routes. Timing above rests on global
routes, not on extraction. The fill, final database and GDS steps were tried
only on a three-iteration route with violations left, to check the scripts:
the GDS merge ran, extraction refused the open layout (RCX-0577). The macros
have typical-only views, so every slack through a macro is an estimate.

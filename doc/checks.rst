Checks beside sign-off
======================

The sign-off command judges rob's function, timing at the slow and fast
corners, layout and power, but a few of the specification's targets are not
among its checks. We cover those with short scripts of our own in
``scripts/``. ``make checks`` runs them all on the newest layout database
under ``build/rob/layout/`` (final, detailed route, global route, clock tree,
else placement), writes their logs to ``build/rob/checks/`` and fails if any
of them fails. Each check can also be run alone by its make target. Flat
timing across a hierarchy is not among them, since rob is built as one level.

Checks
------

============================ ======================================== ===================================
Target                       Measures                                 Limit
============================ ======================================== ===================================
``scan-shift``               a random pattern shifted in and out of   every bit out as the chain report
                             each of the 16 chains of the layout's    predicts
                             netlist, on tclk
``xprop``                    control outputs after reset, from        none unknown
                             unknown registers, on the synthesized
                             netlist and on the layout's
``xprop-powerup``            the same after power-up with the         none unknown, both reads 0
                             shortest ``lrst_n``, and two counter
                             reads, also on the RTL
``hold-tt``                  worst hold slack at TT, both modes       0 ps
``hold-fix``                 hold-fixing cell area over the           under 7%
                             standard-cell area, and the worst hold
                             slack of every corner and mode
``vt-share``                 SLVT cells among the standard cells      at most 32%
``clock-tree``               skew and insertion delay of lclk, nclk   skew 60 ps in each domain,
                             and rclk at SS, at every register and    insertion 380 ps on lclk and nclk
                             macro clock pin
``floorplan-figures``        outline, placed utilization and the      2.2:1 within 1%, south edge long;
                             starting utilization                     62% start within 0.5 points;
                                                                      62% to 72% placed
============================ ======================================== ===================================

Every check prints one ``PASS`` or ``FAIL`` line with its figure and the
database it read (``clock-tree`` and ``floorplan-figures`` print one line per
item). A check fails, and never passes or skips, when it cannot run: a missing
tool, file or report section, a line of a report that it does not understand,
a simulation that ends early, or a run past the time limit of 20 minutes. The
timing checks name the parasitics they used in their line.

Before the checks run on the design, ``make checks`` runs each of them on its
bad case in ``tests/cases/`` (target ``checks-bad``). A bad case must fail on
its figures, not for want of an input, or the target fails.

Scan shift
~~~~~~~~~~

The netlist is written from the database, and the testbench
(``tests/scan_shift/``) holds ``scan_mode`` and ``scan_en`` at 1 and the
functional clocks low, so that tclk reaches every root through the root muxes.
It shifts 256 random bits plus the chain's length through every chain at
once. The expected output follows from the chain report of the scan
stitching: a bit put in before rising edge k leaves before edge k + n in a
chain of n flops, and is inverted when n is odd, since ASAP7's SDFH has only
QN. A lockup latch adds no cycle, because it is open while the clock of the
tree being left is low. The check refuses a chain member that is not a
rising-edge scan flop.

The combinational cells are the kit's models. The flops, lockup latches and
clock gates are our own models in ``tests/cases/asap7_sequential.v``, whose
outputs move 10 ps after the clock edge. The kit's flops change their outputs
in the same time step as their clock, and behind a deep tree of zero-delay
buffers the result then depends on the simulator's event order.

Four-state reset
~~~~~~~~~~~~~~~~

The testbench (``tests/xprop/``) starts every register unknown, holds the
three resets low for 8 rclk cycles (twice the interface's minimum) and runs
60 rclk cycles after their release, past the 40 that the register copies take.
The neighbours are idle (no valid, ``noc_rsp_ready`` high) and ``scan_mode``
and ``scan_en`` are 0. Each control output is sampled at every edge of its own
clock after the release:

==================================================== =====
Output                                               Clock
==================================================== =====
``lnk_rsp_credit``, ``scan_out``                     lclk
``noc_desc_ready``, ``noc_rsp_valid``                nclk
``ring_out_valid``, ``ring_out_done``,               rclk
``ring_out_write``
==================================================== =====

All cells here are the kit's models, whose tables handle unknown clocks and
enables with the right pessimism. The check runs on the synthesized netlist,
where ``scan_out`` is still tied low, and on the layout's, where each
``scan_out`` bit follows the last flop of its chain.

The power-up check (``xprop-powerup``, the same testbench with ``+powerup``)
holds ``rrst_n`` and ``nrst_n`` low for 12 rclk cycles and ``lrst_n`` for
only its minimum of 4 lclk cycles inside them, falling 0.2 ns after an rclk
edge, and reads ``SLOTS_IN_USE`` over the ring in the first cycle that the
ring node performs (the second after ``rrst_n`` rises) and again nine cycles
later. Both reads must come back performed with 0, on the synthesized
netlist, the layout's and the RTL (``xprop-powerup-synth``, ``-layout`` and
``-rtl``).

Hold and clock trees
~~~~~~~~~~~~~~~~~~~~

The timing checks run in the router's shell on a database or a DEF, with the
functional and shift constraints as arguments. Each session times one corner,
with one scene for each mode: the cell libraries of that corner and the
macros' typical views, which every corner shares under the constraints'
derate. One corner a session matters, because the port budgets count from a
reference pin that is chosen over every corner loaded. With all three corners
in one session, the hold slack of a port path at TT moved by 9 ps. Clocks are
propagated once a clock tree stands, that is once some register clock pin is
driven by a buffer or an inverter. In shift mode ``scan_en`` is held at 1, as
sign-off holds it.

Parasitics come from SPEF when ``CHECK_SPEF`` names one file for every
corner or ``TAG=FILE`` pairs (``SS``, ``TT``, ``FF``); the final stage's
``final.spef`` is taken with the final database. While the route has
violations that SPEF is extracted past the shorts and opens they make, and
the final stage notes it in ``reports/final_extraction.txt``, so the timing
figures are estimates. Without a SPEF the routes
are extracted, or the wires are estimated from the global routes or else from
the placement. Only the figure with extracted parasitics counts for the
targets.

``clock-tree`` fails with "no clock tree" on a database without one. It
measures the arrival of the rising edge at every edge-triggered register and
every macro clock pin, with clock gates left out, as the midpoint of the
early and late arrivals, so without the OCV derates. Skew is the spread of
those arrivals in one domain, and the insertion delay is the latest of them.

``hold-fix`` counts the buffers that the hold repair inserts, which it names
``holdN``. The standard-cell area leaves out macros, taps, fillers and
decaps. The worst hold slack of each corner and mode is printed beside the
share as a figure. Only TT is judged here, by ``hold-tt``, because the slow and
fast corners belong to sign-off.

SLVT share and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

``vt-share`` counts the cells of the layout's netlist by threshold flavour,
leaving out macros, taps, fillers and decaps. ``floorplan-figures`` runs the
floorplan check of CI (``scripts/check_floorplan.py``) on a DEF written from
the database and reports only its outline and utilization items. The starting
utilization is the area of the synthesized netlist's cells and macros over the
core, since the floorplan sizes the core from that netlist at 62%. The core is
then snapped to rows and sites, so the start may differ from 62% by up to 0.5
points. Fillers are left out of the placed utilization.

Bad cases
---------

=============================== ========================================== =====================
Case                            Faults                                     Fails
=============================== ========================================== =====================
``bad_rob_top/``                the second flop of chain 6 has its scan    ``scan-shift``
                                enable tied low                            (chain 6)
``bad_rob_top/``                ``noc_rsp_valid`` comes from a register    ``xprop``,
                                without reset, and the ring returns        ``xprop-powerup``
                                nothing
``skewed_block/``               the lclk capture flop is clocked through   ``hold-tt``,
                                eight buffers                              ``clock-tree``
``skewed_block/``               three hold buffers in a block of fifteen   ``hold-fix``
                                cells
``skewed_block/``               every cell SLVT                            ``vt-share``
``skewed_block/``               a 24 x 12 um die, nearly empty             ``floorplan-figures``
=============================== ========================================== =====================

``bad_rob_top`` has the ports of ``rob_top``, 16 chains of two flops and a
lockup latch in chain 0. ``skewed_block`` is a placed DEF of fifteen cells
with constraints of its own.

Results that miss a target, or checks that cannot yet run on the database
they are meant for, are listed in ``signoff/pending`` with their figures.

Hold report and hand-off views
------------------------------

``make hold-report`` gives the table that the specification asks for: the
worst hold slack with its endpoint at SS, TT and FF in both modes, each
corner timed in a session of its own on the final database with its
extracted parasitics, and the hold-fixing area. Hold cells are the buffers
that the hold repair inserts and names; the other buffers are counted on a
line of their own. It fails without parasitics, with a corner missing, with
parasitics of another design or with a row missing, and
``make hold-report-bad`` shows the first two on ``skewed_block``.

``make views`` writes the hand-off views into ``build/rob/views/`` and reads
them back in new sessions, as the port integration owner would: the LEF
abstract with the technology LEF in the layout tool, and the Liberty models,
SPEF and standalone SDC in the timer. The readback holds the ports, their
directions, their pins' layers, edges and order to agree across the LEF,
netlist, Liberty and pin-order file, and the LEF's size to be the die's.
Each Liberty model must have no arc at a test pin in functional mode, and
setup and hold at every ``scan_in`` and clock-to-output at every
``scan_out``, all on tclk, in shift mode. ``make views-readback-bad`` fails
it on a LEF 8 um short, an output turned into an input, two pins swapped in
the pin order, a fast shift model with the slow delays, a functional model
that is the shift model renamed and a functional model with a setup arc from
``scan_in[0]`` to lclk.

Reset decisions
---------------

Each reset synchronizer asserts its output at once, so a flop that takes the
output at its D or enable input can see the assertion inside its setup and
hold window, and the flops of one decision (a take, an accept, a load and its
count) can each settle on their own side of it. ``make reset-decisions``
reads the RTL from ``design.json``'s file list, without synthesis, and finds
every flop whose D, enable or clock gate enable is reached through
combinational logic from a flop that is set or cleared asynchronously. Each
of them must be cleared by that reset: with the reset asserted and every
other signal unknown, its next state, evaluated in three values, must be a
constant. A flop that ``lclk_flush`` or ``nclk_flush`` clears also counts for
``link_reset``, because every link reset brings both flushes. Arrays outside
the macro models count as flops, and no reset may reach a macro's write port.
Ports such as ``noc_rsp_valid`` may take the reset directly. The check lists
each register that fails, with its reset and input, in about 15 seconds, and
fails on a file it cannot elaborate, an unknown cell type or a combinational
loop. Three-valued evaluation does not see two paths of one signal cancel, so
``reset & a | reset & !a`` is reported although it clears the flop.
``make reset-decisions-bad`` runs it on ``tests/cases/reset_decisions/``, a
flag set under a synchronizer's output beside a ready that the reset clears,
and expects the flag alone to be reported.

Routing run 5: a buffer on every port
=====================================

Sign-off run 1 found 59 ports that meet logic with no buffer between, so
placement was given ``buffer_ports`` on all inputs and outputs before repair
(commit 73dd421). This run is that flow, started by a dry run of CI from a
clean clone at 8 threads. It put 644 input and 582 output buffers in place
(``BUFx3``, SLVT). Everything else is the flow of Routing run 4.

The run was stopped in the repair stage once its course was clear:

========================== ======================== ========================
Stage                      Routing run 4            Routing run 5
========================== ======================== ========================
placed lclk / nclk (ps)    +16.3 / +24.3            +12.8 / +15.1
clock trees, setup (ps)    -7.0                     -7.0
global route, setup (ps)   -59.2                    -33.3
global route, hold (ps)    +1.5                     +1.0
tracks over 115%           11,199                   36,088
densest spot               143% (103.7, 47.9) um    150% (103.7, 46.7) um
global route, nclk spread  11.8 ps                  36.8 ps
detailed route             916 violations           1,023 violations
repair stage               347, setup +0.5 ps       538 to 836, setup -40.6 ps
========================== ======================== ========================

The repair stage stalled. Its first and third rounds were taken back for
adding violations, and the second, which it kept, left setup at -40.6 ps
(total -931 ps) with four pins over their limits.

The port buffers stand in the densest strip of the die, the FIFO row's
channel and the strip above it, where the NoC and link pins are, and they
tripled the router's count of crowded tracks. They also lengthened the
port paths that Routing run 4 met with little to spare. Buffering every port
costs more than the 59 ports need, so the flow goes back to that of Routing
run 4 (commit 6dc9238). The 59 ports stay open in ``signoff/pending``; a
buffer on those alone is the next attempt.

The same dry run of CI found two faults that did not depend on the port
buffers. The early sign-off run failed the two ``scan_out`` exceptions of the
functional constraints, which match no path now that the scan outputs are
gated with ``scan_mode``, and the floorplan check's chain trace stopped at
that gate. Commit a6b59d2 mends both. The early run then passed its 5 checks
on this run's placed DEF (exceptions 3 of 3), and the floorplan check passed
all 12 items on it and on the placed DEF of Routing run 4.

Not run
-------

Fill, extraction, GDS and sign-off were not reached. The dry run of CI was
stopped with the layout, so its later steps did not run on this commit.

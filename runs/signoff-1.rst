Sign-off run 1: Routing run 4, cut short
========================================

This was the first full run of ``signoff run signoff/rob.toml -j 4 --record``
on a routed rob, the database and GDS of Routing run 4 (flow of commit
0e75e23 with the allowed-latch entry of 9e892d9). A layout run started beside
it ran the machine out of memory, and the operating system stopped the
sign-off command after 51 minutes, so there is no verdict. Twenty-one checks
had printed their result by then:

=========== ====== ============================================================
Check       Result Items and notes
=========== ====== ============================================================
lock        PASS   2 of 2
size        PASS   2 of 2
structure   PASS   7 of 7, 10 listed lockup latches
design      PASS   14 of 14
crossings   PASS   8 of 8
grid        PASS   7 of 7
lvs         FAIL   6 of 7: 13 shorts
placement   PASS   4 of 4
bench       PASS   17 of 17
coverage    PASS   3 of 3
macros      PASS   15 of 15
equiv       PASS   6 of 6, with ``scan_en`` at 0 and the scan outputs left out
electrical  FAIL   12 of 13: 59 ports meet logic with no buffer
parasitics  PASS   3 of 3
slack       FAIL   42 of 43: no item fails under the pending slack row
corners     PASS   11 of 11
power       PASS   6 of 6
gatesim     PASS   22 of 22
antenna     N/A    the kit has no antenna rules
rebuilt     N/A    no view is listed
frozen      N/A    nothing is frozen
=========== ====== ============================================================

Not reached: mutants, rtl, routing, ir, drc, clocks, sdc, constrained,
exceptions, levels, goals, faults and record. The DRC deck had finished all
its windows, but its result was never read, so it is not counted here.

Findings
--------

Every setup, hold, recovery and removal item of both modes at both corners
passed on sign-off's own extraction. The slack check failed only because
the pending row ``rob:slack:setup/func/*`` no longer covered a miss::

    FAIL  slack        42 of 43 items passed, 2096 s
            fail pending/setup/func/*: nothing fails under the pending row rob:slack:setup/func/*: remove the row

The electrical check found ports that meet logic directly::

    FAIL  electrical   12 of 13 items passed, 2082 s
            fail port_buffers: 59 ports meet logic with no buffer or pad between: noc_desc_valid,
            noc_rsp_ready, ring_in_addr[0], ring_in_addr[1], ring_in_addr[2] and 54 more

Placement now puts a buffer on every port (commit 73dd421), which is the
layout of Routing run 5.

The LVS trace found 13 groups of shorted nets, one of them the link
memory's supply and two of its pin nets, where the router's shorts lie::

    FAIL  lvs          6 of 7 items passed, 786 s
            fail shorts: 13 shorts: VDD to VSS to net13220 to net13239, u_core._11084_ to
            u_core.u_tracker._01749_, net21806 to u_rsp_fifo._0262_, ... and 8 more

An earlier start of this run, on the layout before the scan chains were
stitched anew, was stopped after eight checks, because the layout under it
was rebuilt while it ran. It had found the two faults that commits 0e75e23
and 9e892d9 mend: the ten lockup latches were not listed, and
``u_reset_ctrl.u_request_sync.meta`` fed a lockup latch.

Power charged to each macro
---------------------------

The power check's instance report (``power/instances.tsv`` of the run) gives
the macros' share at TT on the simulated workload. The memory views are
typical only, so these figures are estimates:

===================== ====== =============== ========== ===============
Macro                 Count  Each (mW)       Internal   Budget (mW)
===================== ====== =============== ========== ===============
fakeram7_64x256       8      1.03 to 1.05    0.89       2.5
fakeregfile_128x64    1      0.58            0.45       0.8
fakeregfile_64x64     9      8.52 to 8.78    8.31       1.0
===================== ====== =============== ========== ===============

The whole block came to 186.8 mW, of which the macros took 87.3 mW. Each FIFO
macro is charged 8.3 mW of internal power, eight times the 1.0 mW that the
power budget of the IR drop counts for it. Their write and read clock gates
open on every access, and the workload writes and reads the FIFO in most
cycles, so the Liberty's energy per clock edge is paid nearly every cycle
on both clocks. The IR check was not reached, so this run does not show
which of the two figures it takes.

Not run
-------

Thirteen checks did not run, as listed above, and no figure was recorded in
``runs/signoff.csv``.

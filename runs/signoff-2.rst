Sign-off run 2: Routing run 4 in full
=====================================

This is ``signoff run signoff/rob.toml -j 4 --record`` on the database, DEF
and GDS of Routing run 4, with the configuration, constraints and pending
list of commit 6dc9238 (the constraints without the two unused ``scan_out``
exceptions). Nothing else ran on the machine beside it, after Sign-off run
1 had run out of memory. It judged both modes, ``func`` and ``shift``, at
SS, TT and FF.

Results
-------

The run took 71 minutes and ended::

    SIGNOFF FAIL rob (not signed off): 22 passed; failed: ir, drc, lvs, slack, electrical; open: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=========== ====== ============================================================
Check       Result Items
=========== ====== ============================================================
rebuilt     N/A    no [[rebuilt]] view is listed
lock        PASS   2 of 2 items passed
frozen      N/A    the configuration freezes nothing
antenna     N/A    the kit has no antenna rules
size        PASS   2 of 2 items passed
placement   PASS   4 of 4 items passed
design      PASS   14 of 14 items passed
structure   PASS   7 of 7 items passed
lvs         FAIL   6 of 7 items passed
crossings   PASS   8 of 8 items passed
grid        PASS   7 of 7 items passed
coverage    PASS   3 of 3 items passed
equiv       PASS   6 of 6 items passed
parasitics  PASS   3 of 3 items passed
electrical  FAIL   12 of 13 items passed
slack       FAIL   42 of 43 items passed
corners     PASS   11 of 11 items passed
power       PASS   6 of 6 items passed
macros      PASS   15 of 15 items passed
bench       PASS   17 of 17 items passed
gatesim     PASS   22 of 22 items passed
rtl         PASS   6 of 6 items passed
drc         FAIL   3 of 6 items passed
constrained PASS   19 of 19 items passed
clocks      PASS   16 of 16 items passed
exceptions  PASS   3 of 3 items passed
sdc         PASS   23 of 23 items passed
ir          FAIL   0 of 2 items passed
mutants     PASS   2 of 2 items passed
levels      N/A    no macro is a hardened block with a gds and no netlist
goals       PASS   1 of 1 items passed
faults      N/A    no [[fault]] is listed for this run
record      N/A    16 figures were written to runs/signoff.csv, not compared
routing     OPEN   4 of 17 items passed, all failures under the pending row rob:routing
=========== ====== ============================================================

Timing
------

Every setup and hold item passed in both modes at all three corners, on
sign-off's own extraction with its OCV derate. Worst slack from the run's
timing reports (``timing/MODE/CORNER/*.rpt``):

===== ====== ============ ===========
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ===========
func  SS     +1.5         +16.8
func  TT     +58.2        +10.0
func  FF     +73.1        +3.4
shift SS     +4,392.2     +16.8
shift TT     +4,486.1     +10.0
shift FF     +4,538.2     +3.4
===== ====== ============ ===========

The slack check still failed, on one item only::

    FAIL  slack        42 of 43 items passed, 1808 s
            fail pending/setup/func/*: nothing fails under the pending row rob:slack:setup/func/*: remove the row

The run read the pending list of commit 6dc9238, which still held that row.
It has since been removed, with the rows for the LVS shorts and the port
buffers added, so the next run sees the pending list as it now stands.

Other failures
--------------

The LVS trace and the electrical check failed as in Sign-off run 1, on the
same layout::

    FAIL  lvs          6 of 7 items passed, 392 s
            fail shorts: 13 shorts: VDD to VSS to net13220 to net13239, u_core._11084_ to
            u_core.u_tracker._01749_, net21806 to u_rsp_fifo._0262_, ... and 8 more
    FAIL  electrical   12 of 13 items passed, 1804 s
            fail port_buffers: 59 ports meet logic with no buffer or pad between: noc_desc_valid,
            noc_rsp_ready, ring_in_addr[0], ring_in_addr[1], ring_in_addr[2] and 54 more

The routing check reads the router's violations from the layout and counts
them by rule, 325 in 12 rules (the router's own count is 347). All of them
fall under the pending row, so the check is open, not failed. Most are on M4 at the link memory's west edge (x = 302.94 um):
175 of metal spacing, 75 shorts and 48 end-of-line keep-outs between the
link memory's supply and the nets of its pins. The rest are single
violations near FIFO macro 0 and the strip above it.

The DRC deck ran on 96 of the die's 480 windows. It found three rule classes
that stock blocks do not break, all on M4 at the same edge of the link
memory::

    FAIL  drc          3 of 6 items passed, 3472 s
            fail rule/M4.AUX.3: 29 of 'M4 may not bend' at (302.93, 97.25) in rob_top, ... and 26 more
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (302.93, 101.44) ...
            fail rule/M4.W.5: 94 of 'Min. horizontal width of M4 : 44nm' at (302.91, 101.72) ... and 91 more
            note: 63161 markers lie in 16 rules that stock blocks break too, and are not judged

The static IR drop is three times its limit at the FIFO row::

    FAIL  ir           0 of 2 items passed, 3492 s
            fail drop/VDD: 9.7251 % (at most 3), 68.1 mV at u_rsp_fifo.g_macro[1].u_ram.u_macro (123.034, 21.504)
            fail drop/VSS: 7.934 % (at most 3), 55.5 mV at u_rsp_fifo.g_macro[8].u_ram.u_macro (211.594, 21.504)

The power check gives 216.6 mW for the whole block on the workload, and
Sign-off run 1 showed each FIFO macro charged 8.5 to 8.8 mW, against the 1.0
mW that the power budget counts for it. The worst drop sits on those macros.
Either their power on the workload must fall, or the grid over the FIFO row
must carry eight times the current it was meant for. Neither was tried.

The main figures went into ``runs/signoff.csv`` by ``--record``: setup
slack 1.466 ps, hold slack 3.353 ps, 15,160.7 um2 of cells, a core of
42,729.4 um2, 1.40 m of wire, 216.6 mW and 82,502 synthesized cells (the
sign-off command's count, which leaves out 18 macros).

Not run
-------

The DRC deck judged 96 of 480 windows, as sign-off chooses them. No check
was skipped. Every path through a memory macro rests on typical-only views,
and the power and IR drop of the macros rest on their Liberty, so those
figures are estimates.

Sign-off run 4: Routing run 14 from a clean checkout
=====================================================

This is ``make signoff`` (``signoff run signoff/rob.toml -j 4 --record``) in a
clean clone of commit 7c0225e, with an empty home folder and nothing else on
the machine. The clone built everything from committed files: synthesis, the
floorplan through the GDS at 8 threads (route_detail 1,040 s), and then the
whole sign-off. The synthesized netlist, the global-route database, the
repaired route and the final DEF matched those of Routing run 14 in the
working tree to the byte. The sign-off took 67 minutes and ended::

    SIGNOFF PASS rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========== ====== ============================================================
Check       Result Items
=========== ====== ============================================================
lock        PASS   2 of 2
size        PASS   2 of 2 (82,254 cells, buffers and ties aside)
placement   PASS   4 of 4
structure   PASS   7 of 7
design      PASS   14 of 14
lvs         PASS   7 of 7, no short and no open
grid        PASS   7 of 7
crossings   PASS   8 of 8
coverage    PASS   3 of 3
bench       PASS   17 of 17
electrical  PASS   13 of 13, no port meets logic without a buffer
parasitics  PASS   3 of 3
slack       PASS   42 of 42
corners     PASS   11 of 11
equiv       PASS   6 of 6
power       PASS   6 of 6, 218.2 mW at TT on the workload
gatesim     PASS   22 of 22
rtl         PASS   6 of 6
macros      PASS   15 of 15
ir          PASS   2 of 2
drc         PASS   3 of 3, markers only in the 16 rules that stock blocks break
exceptions  PASS   3 of 3
constrained PASS   19 of 19
clocks      PASS   16 of 16
sdc         PASS   23 of 23
routing     PASS   no violation, short or open
mutants     PASS   2 of 2
goals       PASS   2 of 2 (die 44,681 um2, 0.9878 responses per cycle)
=========== ====== ============================================================

Against Sign-off run 3
----------------------

======================== ========================= =========================
Item                     Sign-off run 3            Sign-off run 4
                         (Routing run 10)          (Routing run 14)
======================== ========================= =========================
routing                  25 markers in 9 rules     none
LVS                      12 shorts                 none
setup at SS, func        -34.6 ps                  +10.4 ps
hold, worst of all       +9.2 ps at FF             +8.2 ps at FF, shift
IR drop, VDD / VSS       2.76% / 2.46%             2.63% / 2.31%
power                    220.3 mW                  218.2 mW
cell area                15,222 um2                15,140 um2
======================== ========================= =========================

The only change between the two layouts is the pair of keep-outs at FIFO 0
(record of Routing runs 12 to 15). The worst drop is now at a leaf buffer of
the lclk tree at the east end of the north band (18.4 mV on VDD at
x 296.2, y 106.7 um), no longer at cells west of FIFO 0.

Timing
------

Worst slack by sign-off's own extraction and derates:

===== ====== ============ ===========
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ===========
func  SS     +10.4        +27.2
func  TT     +83.3        +16.0
func  FF     +112.7       +8.9
shift SS     +4,409.7     +27.2
shift TT     +4,488.9     +16.0
shift FF     +4,534.7     +8.2
===== ====== ============ ===========

The worst setup path is bank 1's read data into the output stage
(``u_core.u_buffer.g_bank[1].u_ram.u_high/rd_out[144]`` to
``c6_data[400]``). Hold at FF is lowest in shift mode on an input,
``lnk_rsp_data[490]`` into ``u_core.u_depcheck.c2_data[490]``, and in
``func`` on a scan input in the slot table. Port skew is within its limits
on every clock (lclk 8.8 ps against 32, nclk 3.5 ps against 31.25 at SS), and
the clock slew at TT is 49.1 ps against 60.

Not checked
-----------

The DRC deck ran on 96 windows of 480, as in every run, and its 67,439
markers lie in the 16 rules that stock blocks break too, which it does not
judge. The memory macros are traced to their pins only, since the kit ships
no layout for them, and every figure through them (slack, power, drop) rests
on typical-only views and is an estimate. The power comes from a run without
cell delays, so glitch power is left out. The release bars
(``signoff run --release``) were not run apart; the configuration lists no
fault for them, and the pending list is empty.

Sign-off runs 11 to 13
======================

These runs judged release 1.3, the RTL of commit f2740ce with its four
repairs, before and after its first layout (Routing run 23). None of them is
a whole sign-off, so none can sign the release off; each ran with
``--only``.

Sign-off run 11
---------------

``signoff run signoff/rob.toml -j 2 --only design,gatesim,size,equiv,rtl,
structure,crossings,levels`` at commit 0563e5d, before any layout of the
release had a final database. The checks that read the layout's DEF (equiv,
rtl, structure, crossings) stopped on the missing file, and so did gatesim's
final netlist. The synthesized netlist's part of gatesim ran every bench run
from four start states (three random and all ones):

.. code-block:: text

   PASS  design       14 of 14 items passed, 19 s
   ERROR gatesim      12 of 13 items passed, 718 s
           error final/build: files.def: there is no file build/rob/layout/final.def
   PASS  size         2 of 2 items passed, 20 s
   figures: synth_cells=84750

All 12 bench runs, ``edges`` and the new ``exhaust`` among them, pass on the
synthesized netlist.

Sign-off run 12
---------------

``signoff run signoff/rob.toml -j 3 -D build=... -D layout_def=...`` on the
final database of Routing run 23 B, from the tree of commit 0563e5d with
the pending rows of release 1.3 as they stood then, with ``--only`` every
check but the bench group, DRC, LVS and the record. It read the layout of a
working tree (Routing run 23, Not checked).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer3459/Y 0.4051 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        39 of 43 items passed
           fail setup/func/SS: -0.12101 ns (at least 0), u_core.u_buffer.g_bank[2].u_ram.u_low/rd_out[35]
                to u_core.u_output_stage.c6_data[35]$_DFFE_PP_/D; 23 of 41722 endpoints miss
           fail setup/func/TT: -0.057155 ns; 3 of 41722 endpoints miss
           fail setup/func/FF: -0.0259 ns; 2 of 41722 endpoints miss
           fail pending/hold/*: nothing fails under the pending row rob:slack:hold/*: remove the row
   PASS  corners      11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rob:routing: remove the row
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        2 of 3 items passed
           error bench_rsp_per_cycle: this run measured no figure bench_rsp_per_cycle
   figures: power_mw=190.95 setup_slack_ns=-0.12101 hold_slack_ns=0.003956 cell_area_um2=15766
   SIGNOFF FAIL rob (not signed off): 17 passed; failed: routing, slack, electrical, goals

It took 96 minutes at 3 jobs, most of it in the timing audits at SS (33
minutes for func and 34 for shift), with ``make check`` and the own checks
beside it for its first 40 minutes.

Setup misses at every corner on the bank reads to the merge, 121.0 ps at SS,
where the flow read 135.4 ps. Hold is met at every corner and mode (worst
+4.0 ps), and the
route is clean, so the rows for them under sign-off's checks left the
pending list, and rows of the project's own cover CI's route, which can keep
violations (``router-violations``, ``router-unrouted``, ``routed-hold/*``).
Two pins miss the slew limit. All 12 bench runs pass on the synthesized and
the final netlists from four start states each (gatesim, 24 items), the
final netlist is proved equal to the RTL, the rtl and crossings checks pass
with the new synchronizers and the single handshake registers, and the
static IR drop is 2.94% on VDD against 3% (2.60% on VSS). The workload's
power is 190.95 mW against the release goal of 196 mW, which goals judged
met; its error is on the bench's rate, which comes only from the bench
group that this run left out (0.988 in Sign-off run 13).

Sign-off run 13
---------------

``make check`` (lock, design, bench, coverage and mutants, 4 jobs) at commit
0563e5d, with the pending rows of release 1.3 in the working tree. It ended
SIGNOFF PARTIAL with its 5 checks passing:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        18 of 18 items passed, 939 s
   PASS  coverage     3 of 3 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1866 s
   figures: bench_rsp_per_cycle=0.988

Lines are covered to 100% (653 of 653) and branches to 96.4% (297 of 308).
Of the mutants, 26 of 30 and 17 of 20 of the control group were caught,
against bars of 85% and 70%. The seven survivors are release 1.2's (README,
Closed and open), except that the class copy's survivor is now ``request``
stuck at 0 in its toggle compare (``rtl/rob_cfg_copy.sv`` line 39), since the
holding enable no longer looks at the ring reset. A first ``make check`` on
commit 1bec64b, where the slot order and credit edge cases were two runs of
their own, failed the design check on 13 bench runs (at most 12), and passed
bench, coverage and mutants with the same figures.

Sign-off runs 7 and 8: release 1.2's power, and its first whole sign-off, stopped
=================================================================================

Sign-off run 7 is ``signoff run signoff/rob.toml -j 4 --only power,goals``
on Routing run 18's layout, in the working tree at commit 44ff804, to judge
the power goal before timing was closed. Its power check passed in 1,068 s
and gave **195.53 mW** on the workload (the goals check then stopped with an
error, as it does under ``--only``, since the other goals' figures were not
measured). The project's own estimate of the same layout had been about
195.5 mW (Power run 3).

Sign-off run 8 is ``make signoff`` (``signoff run signoff/rob.toml -j 4
--record``) in the working tree on Routing run 20, with nothing else running
beside it but the project's own checks for its first minutes. The layout
was built by the flow of commit 8c5dd0b; the run started at commit 66df2ed,
which changes a comment of the router hooks only. It did not end: it was stopped at
1 hour 53 minutes, when the time set for it was up, with DRC on 43 of
its 96 windows (one window at a time, about 2.2 minutes each, where Sign-off
run 6 took 104 minutes in all) and the gate-level bench on the final
netlist, the timing audits and the mutant runs still going. The checks that
had ended, from its log::

    PASS  lock, size, placement, structure, design, equiv (6 of 6), grid,
          crossings, lvs (7 of 7), bench (17 of 17), electrical (13 of 13),
          parasitics, corners (11 of 11), macros (15 of 15), power (6 of 6),
          routing (6 of 6), coverage (3 of 3), ir (2 of 2)
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.004209 ns, c3_match[156] to c4_pred_pending
    ERROR rtl          0 of 1 items passed
    N/A   frozen, rebuilt, antenna

Not ended, so not judged on this layout: drc, gatesim, mutants, clocks,
sdc, constrained, exceptions, levels, faults, goals and record. The run
wrote no ``report.json`` and no row of ``runs/signoff.csv``, so its figures
below are read from the logs and reports that its checks had written.

======================================== =================== ===================
Figure                                   Sign-off run 6      Sign-off run 8
                                         (release 1.1)       (release 1.2)
======================================== =================== ===================
power on the workload                    218.4 mW            not written (1)
setup at SS, func                        +10.3 ps            -4.2 ps, 1 endpoint
setup at TT / FF, func                   met                 +41.3 / +55.4 ps
hold at FF, func / shift                 +8.9 / +8.0 ps      +8.8 / +8.8 ps
routing, LVS                             pass                pass
IR drop, VDD / VSS                       2.63% VDD           2.52% / 2.23%
======================================== =================== ===================

(1) The power check passed, and the power of each instance that it wrote
sums to 165.81 mW, against 165.73 mW in Sign-off run 7, whose figure was
195.53 mW with the specification's 29.80 mW of macro power on top. The same
sum gives about 195.6 mW here, but that is the project's reading of the
check's file, not sign-off's figure, and the goals check did not run.

Setup
-----

The one endpoint that misses is the release decision's register
``u_core.u_depcheck.c4_pred_pending``, from ``c3_match[156]``, by 4.2 ps at
SS, where the flow's own timing gives that endpoint +1.3 ps (the flow's
worst, -0.1 ps at ``c6_data[294]``, passes here). Release 1.0's layout had
sign-off 8.9 ps above the flow (Correlation run 1); on this path sign-off
reads 5.5 ps below it. The register is an SDFHx1 in sign-off's netlist. The
path has 12 gates from the C3 match vector through the pending reduction, and
launches 367.1 ps into lclk where it is captured at 304.1 ps.

The RTL check
-------------

The ``rtl`` check stopped with an error before it compared anything::

    read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reader takes the slot table's ``tag_q``, ``hash_q`` and ``pred_q``, each
an unpacked array of 188 rows, for memories, and its memory mapping refuses
them, since each row is written on its own gated clock ("write clock 1 is
incompatible with other clocks", read again by hand with the check's own
script); its fallback reader does not take SystemVerilog. Release 1.1 wrote
every row on the one lclk and passed. The same arrays declared packed are
read as registers, but synthesis then names the registers by their flat bit
(``tag_q[1000]`` for ``tag_q[0][...]``), which changes the netlist and needs a
new layout, so that change waits for the next layout. The final netlist is
proved equal to the RTL by the project's own proof (``make equiv-routed``,
EQUIVALENT), which stands in for the check meanwhile.

Not checked
-----------

The checks listed above as not ended. The power goal is judged by sign-off
only on Routing run 18 (Sign-off run 7: 195.53 mW, with the goals check
not run whole), not on Routing run 20. The run shared the machine with the
project's own checks for its first minutes and with Correlation run 2's two
timing sessions for about 20 minutes, which slowed it.

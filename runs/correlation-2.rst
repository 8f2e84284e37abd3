Correlation run 2: the flow's timing against sign-off's on Routing run 20
=========================================================================

Correlation run 1 found, on release 1.0's layout, that sign-off read 8.9 ps
more setup slack than the flow, all of it from the two extractions. This run
repeats it on release 1.2's final database (Routing run 20), rather than
assume that the flow's figure is a safe floor. The flow's own timing session
(``scripts/path_correlation.tcl`` in the router, with the flow's settings,
libraries, scenes and constraints) ran twice on the final database: once
with the flow's SPEF and once with the SPEF of Sign-off run 8
(``parasitics/SS.spef``; one extraction serves every corner) read into every
scene.

=================================== ============ ========== ========== ===========
Worst slack (ps)                    Setup SS     Setup TT   Setup FF   Hold FF
                                    func         func       func       (func, shift)
=================================== ============ ========== ========== ===========
flow's session, flow's SPEF         -0.1         +36.1      +47.5      +10.3
flow's session, sign-off's SPEF     -4.6         +41.3      +55.4      +8.9
sign-off (Sign-off run 8)           -4.2         +41.3      +55.4      +8.8
=================================== ============ ========== ========== ===========

With sign-off's parasitics the flow's session gives sign-off's figures
within 0.4 ps, so, as in Correlation run 1, the difference lies in the
extractions and not in the constraints, libraries or timer.

Over the 7,189 setup endpoints at SS within 100 ps of failing in both
sessions, sign-off's parasitics give a median of 8.3 ps more slack (5th
percentile -0.6 ps, 95th +18.5 ps, from -7.4 to +39.1 ps), and 817 endpoints
lose slack. The flow's worst endpoint, ``c6_data[294]`` at -0.1 ps, gains
7.5 ps. The release decision's ``c4_pred_pending``, +1.3 ps in the flow,
loses 5.9 ps and is sign-off's only miss. So the flow's figure is no safe
floor for a single path: a layout that meets the flow by a few picoseconds
can miss sign-off by up to about 7 ps on a path of this kind. The flow's
setup margin is 0; a margin of 8 ps or more on the release decision would
cover this run's spread on the losing side.

Not checked
-----------

The net-by-net comparison of Correlation run 1 (``scripts/spef_net_compare.py``)
was not repeated, nor the third session in OpenROAD's timer. Which nets of
the release decision's path carry the 5.9 ps was not read.

Runs
====

Every run that decided something has a record beside this table. Slack is the
worst setup slack at the slow corner (SS, 0.63 V, 100 C) in the functional
mode, over lclk and nclk, with ideal clocks up to placement and the built
tree after it. Hold is
the worst hold slack over the corners and modes, overflow the overflowed
gcell edges after global routing, and DRC the router's violations; they are
blank where the stage does not reach them. Placement run 1 used the RTL of the working tree just before commit 910d346, with the same
clock gate wrapper.

================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================
Run              Commit  SLOTS      Stage reached           WNS (ps) TNS (ps) Hold (ps) Overflow DRC    Cell area (um2)
================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================
Synthesis run 1  ab74b6e 256 to 188 synthesis               estimate                                    13,900 at 256 slots
Placement run 1  910d346 256        placement               -7.4     -60.6                              14,403 synthesized
Placement run 2  ab74b6e 188        placement               +9.2     0                                  11,325 synthesized
Placement run 3  4bd8b05 188        placement               -21.7    -51.3                              11,314 synthesized
Bench run 1      b1203b1 188        bench                                                               (rsp_per_cycle 0.9878)
Clock tree run 1 b1203b1 188        clock tree              -8.9     -9.5     +3.7                      14,104
Routing run 1    b1203b1 188        detailed route, stopped -491.4   -98,300  -21.4     520      88,067 14,573
Routing run 2    b1203b1 188        global route, variant B -69.5    -1,789   +5.7      15              4.45% hold cells
Placement run 4  1b1131f 188        placement               -5.4     -10.1                              11,314 synthesized
================ ======= ========== ======================= ======== ======== ========= ======== ====== ======================

Routing runs 12 to 15: the corner of FIFO 0
===========================================

Routing run 10 left two misses, 23 router violations at the west end of the
FIFO row and setup at SS on the buffer's read paths (-49.0 ps in the flow's
timing, -34.6 ps in Sign-off run 3). These runs start from its flow (commit
0cdcd70) and its RTL (commit 083db9e), at 8 threads. Runs 12 and 13 went
after setup with repeaters and a higher price for repair, and broke the
route. Run 14 takes cells out of FIFO 0's corner and closes both, and is the
flow of commit f16e747. Run 15 is run 14 with the buffer's long read nets
routed first.

============================== ========== ========== ========== ==========
Figure                         Run 12     Run 13     Run 14     Run 15
============================== ========== ========== ========== ==========
read repeaters                 297        297        none       none
area for 1% of period, global  default    10%        default    default
keep-outs at FIFO 0            none       none       yes        yes
long read nets routed first    no         no         no         204
clock trees, setup (ps)        -36.3      -36.3      -25.9      -25.9
global route, setup (ps)       -63.3      -44.8      -21.1      -21.1
detailed route                 stopped    9,446      0          0
repair stage                              stopped    0          0
setup after repair (ps)                              +1.5       +0.4
hold after repair (ps)                               +10.1      +10.2
============================== ========== ========== ========== ==========

Why the read paths missed
-------------------------

The worst path of Routing run 10 starts at bank 3 (x = 276 um) and ends at
a register of the output stage beside FIFO 0 (x = 86 um). Its one net from
the macro pin to the bank multiplexer is 228 um long and has no buffer::

    u_core.u_buffer.g_bank[3].u_ram.u_low/rd_out[109]  59.1 fF
    u_core.u_output_stage._2874_/Y (AO221x1)           304.6 ps, wire included
    u_core.u_output_stage.c6_data[109]                 slack -49.0 ps

The placement estimate gave the same net 177 ps and 34 fF, and the global
route estimate 144 ps. The routed net runs 142 um on M4, 24 um on M5 and
37 um on M6, and jogs between M4 and M5 dozens of times along the strip
between the macro rows, where M4 is full (extracted, 196 segments and
7.97 kOhm). A fit of the extracted resistance of 19,278 nets over 20 um
long against their length on each layer gives the platform's per-layer
values within a few percent (M4 18.1 Ohm/um), so the estimate is right for a
straight wire and the detours come from the crowding. Reading the
extraction rules before the estimates took that net's placed delay only from
177 to 183 ps.

The repair stage after detailed routing could not help. With Routing run
10's detailed route, a repair that valued 1% of the period at 20% of cell
area (the default is 1.2 to 3%) still inserted
no buffer: it found the wires crowded, so each round changed only a few
cells nearby; setup stayed at -49.0 ps.

Repeaters, and repair at a higher price (runs 12 and 13)
--------------------------------------------------------

Run 12 put one repeater on each read net of the buffer macros that runs over
120 um to its load, 297 in all, kept from repair, which had taken out 227 of
them as not paying on the placement estimate. The new placement moved the
worst path at placement to the tag CAM (-81.6 ps) and at global route to
bank 1's reads (-63.3 ps). The repair on global routes reported that it
stopped where 1% of the period cost more than 2.7% of area, with half the
rows' area free, so run 13 repaired there valuing 1% of the period at 10%
of cell area. That reached -44.8 ps, with 2,468 more buffers and 32,234
cells sized, and detailed routing then stopped after 4 minutes with 9,446
violations all along the strip (1,269 places where more nets met than the
tracks could take). Run 12 was stopped before detailed routing.

Cells in the strip and in the south channel cost routes there, whatever
they gain on timing. The router's routability estimate of a placement
(23 s, no timing) showed the same: the repeaters alone raised its count of
violations at the west end (x 80 to 112 um, south of the buffer row) from
1,360 to 1,403.

The corner of FIFO 0 (run 14)
-----------------------------

The same estimate named one spot first in every placement: the south channel
under FIFO 0 at its pin edge, (91.2, 4.5) to (95.8, 9.1) um, with about 200
violations on 43 nets. The read data of all nine FIFO macros pass west there
to the NoC side, FIFO 0's own come down from its pins into the same corner,
and the cells there (output stage registers, read registers of the FIFO and
the output queue) take the channel's M1 to M4 for their pins. Routing run
10's last violations lay at that corner and at FIFO 0's north-west corner in
the strip.

Run 14 keeps cells out of the south channel under FIFO 0, from 2 um west of
the macro to 1 um east of it, and out of the first 4 um of the strip over
it. The estimate for each variant, on the placement without repeaters unless
marked:

=========================================== ========= ============ ===============
Placement                                   estimate  west end     worst spot
=========================================== ========= ============ ===============
Routing run 10                              6,717     1,360        198, under FIFO 0
run 12 (repeaters)                          6,940     1,403        204, under FIFO 0
keep-out under FIFO 0, repeaters            6,493     1,206        102, strip
keep-outs under and 4 um over, repeaters    6,393     1,029        151, strip
keep-outs under and 6 um over, repeaters    6,595     1,164        139, strip
keep-outs under and 4 um over (run 14)      5,782     848          136, strip
=========================================== ========= ============ ===============

Detailed routing closed at 0 in 1,199 s, and the repair stage kept it at 0.
Setup on global routes was -21.1 ps, the best of any run on this RTL, and
+1.5 ps after the repair stage on extracted parasitics. The read path from
bank 1 to the output stage now starts the worst list::

    u_core.u_buffer.g_bank[1].u_ram.u_high/rd_out[144]   clock 371.6 ps
    u_core.u_output_stage.c6_data[400]                   slack +1.5 ps (SS, func)

The release decision meets with +14.5 ps (``c3_match[62]`` to
``c4_pred_pending``) and the link memory's read with +51.9 ps (to
``read_high``). Sign-off's timing of the same database, ``signoff run
--only slack,electrical``, gave +10.4 ps of setup at SS, and hold of +8.9 ps
(func) and +8.2 ps (shift) at FF.

================================ ==========================================
Figure, Routing run 14           Value
================================ ==========================================
standard cells                   106,676, 15,139.9 um2
hold buffers                     5,769, 474.8 um2, 3.14% of cell area
SLVT share                       19.8% of the cells
placed utilization               70.3% of the core
lclk at SS                       mean 320.3 ps, spread 32.0 ps
nclk at SS                       mean 224.0 ps, spread 9.3 ps
router                           0 violations, no antenna fault, none unrouted
setup / hold (SS / FF)           +1.5 ps / +10.1 ps
stage times (8 threads)          trees 201 s, global route 153 s, detailed
                                 route 1,199 s, repair 153 s, fill 48 s
================================ ==========================================

Run 15 selected the 204 read nets of the buffer macros that reach over
120 um and had detailed routing lay them first. It also closed at 0, with
+0.4 ps of setup, so it was not taken up.

Probes on Routing run 10's database
-----------------------------------

================================================ =============================
Probe                                            Result
================================================ =============================
mending the 23 markers in place                  21 left in 9 s; 22 windows had
                                                 no answer
removing the wires of the 1,152 nets near the    176 violations after 707 s
violations and routing them again
repair stage valuing 1% of period at 20% of area no buffer inserted, -48.95 ps
================================================ =============================

Not checked
-----------

Run 12 was stopped before detailed routing and run 13 during its repair
stage. Run 15 was taken through the repair stage only, with no GDS and no
sign-off. The routability estimates are the router's own forecast, with no
timing, and their counts vary by a few hundred between placements that
differ little. Which of the two keep-outs matters more was not tried apart.

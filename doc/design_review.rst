Design review
=============

The design review of the plan worked concrete cases through it, in two
rounds, the second with six more cases. Each finding below has the case that
fails, its severity, the fix taken and the test or run that would fail if
the fix were undone. Bench runs are named by their ``+test`` plusarg (see the
testbench's test plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reads Z, A, B to one line in slots 0, 1, 5. A is the release
       candidate and loses the FIFO port to a bypass. B links behind A in the
       next cycle and writes A's bank, and A then retires with a record read
       before B's link, so B is never released.
     - serious
     - The link record is read unregistered in the retiring cycle, a link
       written in that cycle is forwarded, and a ``linked`` flop per slot is
       the record's valid bit.
     - Release-pipeline model (and its counterexample with the old rule);
       bench run ``collide``; RTL assertion that no waiting slot is left
       behind once its predecessor's record has been read or forwarded.
   * - S2
     - A chain of four responses returned in reverse order leaves one per two
       cycles.
     - serious
     - Unregistered record read, so one hop per cycle, and a walk-vector read
       during a release, so moving between lines costs no cycle.
     - Bench run ``chains`` (fails below one response per cycle along a
       chain); ``FIGURE rsp_per_cycle`` of the workload.
   * - S3
     - A reset of nclk alone restarted the credit count while the link kept
       its credits, so the link could hold 83 credits for 64 entries.
     - serious
     - Only ``lrst_n``, shared with the link, resets the credit count.
       ``nrst_n`` flushes nothing, and credits are withheld during it.
     - Bench runs ``resets_noc`` and ``resets_link`` (the link model asserts
       it never holds more than the limit; the NoC model checks that nothing
       is lost).
   * - S4
     - A reset returned the class map copy to its reset value while the ring
       node kept the written map.
     - serious
     - The copy lives in nclk and is reloaded from the ring node after
       ``nrst_n``, and ``noc_desc_ready`` stays low until it has landed.
     - Bench run ``resets_noc`` (class map written, ``nrst_n`` alone,
       descriptors from the first cycle).
   * - S5
     - The buffer macros cannot face south, since eight turned macros need
       374 um.
     - serious
     - The buffer macros stay unturned, each bank pair mirrored around one
       shared pin channel.
     - Floorplan check in CI (orientation, pin channels); global route of the
       placed design without overflow at the channels (Routing run 4: no
       overflowed edge at any of the four channels).
   * - S6
     - 510 ps of logic per stage left no room for the clock, and the release
       decision fails first.
     - serious
     - A budget of about 450 ps per stage with the clock counted, and the
       release decision's registers in one cluster.
     - Placed timing at the slow corner within 5% of the period, with the
       release decision's worst path in the run record (Routing run 4 names
       it at every stage).
   * - M1
     - Unordered descriptors waited on a full tracker.
     - minor
     - Classification before the crossing, and slots reserved only for
       ordered descriptors. Ready still counts every descriptor held in the
       intake as one that may need a slot, so unordered descriptors flow at
       full rate while three or more slots are free and wait only once the
       slots are nearly exhausted.
     - Bench run ``exhaust`` (64 unordered descriptors in 65 nclk cycles
       with three slots free, none taken with every slot reserved).
   * - M2
     - Handshakes stayed open in the cycle a reset arrives.
     - minor
     - Each port handshake is gated at once by the reset of its own
       neighbor. A reset of the other side reaches it only on its own clock
       edge (second review, case 1). Inside the block only one register
       takes each NoC handshake, and no other register decides from a
       reset that is asserted at any point of a cycle.
     - Bench runs ``resets_noc``, ``resets_link`` and ``mixed`` (resets
       asserted while a transfer is offered, and port monitors that allow a
       change only at a clock edge or at the neighbor's own reset). The
       reset decision check (``make reset-decisions``).
   * - M3
     - Taking the lowest retired slot let a high slot wait for ever.
     - minor
     - Retired slots are served oldest first from a walk queue, and a chain
       is followed for at most 16 releases while others wait.
     - RTL assertion bounding the time in the walk queue, exercised by the
       workload and by the bench run ``starvation``.
   * - M4
     - The datapath flop count was 2,800 low.
     - minor
     - Size table corrected.
     - First synthesis count in the run records.
   * - M5
     - Port budgets left out the derate on the port register's clock.
     - minor
     - Inside-the-block budgets of about 310, 250 and 255 ps.
     - Placed port timing in the run records.
   * - M6
     - The macros' Liberty charges 1.345 pJ on every clock edge, more than the
       stated macro power.
     - minor
     - A clock gate on each buffer bank, each FIFO port and the link memory,
       open only on access.
     - Sign-off power and IR reports with the power charged to each macro
       (Sign-off run 1 states the power of each macro; its IR check was not
       reached).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``lrst_n`` alone, just before an nclk edge, pulled ``noc_desc_ready``
       low asynchronously inside the running NoC's setup window.
     - serious
     - The flush reaches nclk through a plain two-stage synchronizer, so the
       NoC handshakes change only on nclk edges, and a four-phase handshake
       keeps lclk in reset until the nclk side has left its flush.
     - Bench run ``resets_link`` (lrst_n 10 ps before an nclk edge with a
       descriptor offered; port monitor).
   * - R2
     - ``nrst_n`` flushed a descriptor still in the crossing and a response at
       the FIFO write, so order and tags were lost.
     - serious
     - ``nrst_n`` flushes nothing. It stops the NoC handshakes and withholds
       credits, and everything in flight is delivered after it.
     - Bench run ``resets_noc`` (nrst_n alone with responses queued and both
       NoC transfers offered; the reference model allows no loss).
   * - R3
     - One busy line kept the release engine for ever while another line's
       retired slot waited in the walk vector.
     - serious
     - After 16 releases from one chain, while other lines wait, the engine
       leaves the retired slot in the walk queue and serves the oldest one.
     - Bench run ``starvation`` (a busy line may not hold back another
       line's waiting response beyond its bound); RTL walk-queue assertion.
   * - R4
     - The FIFO macros were turned by 90 degrees, which a FinFET process does
       not allow.
     - serious
     - FIFO macros placed unturned or mirrored, in pairs facing shared pin
       channels.
     - Floorplan check in CI (orientation).
   * - R5
     - Chains of two per line cost a lost cycle per line, about 0.67
       responses per cycle.
     - serious
     - When the candidate has no linked record, the link memory's read port
       reads the first slot of the walk queue, and that read is not used if a
       link to the candidate is forwarded in the same cycle.
     - Bench run ``starvation`` (two batches of 64 two-read lines must keep
       about one response per cycle); release-pipeline model.
   * - R6
     - A credit limit of 64 could leave a release with no FIFO entry for
       ever.
     - serious
     - The credit limit register is six bits wide and a write of 0 gives 1,
       so the limit lies in 1..63 whatever software writes.
     - Bench run ``ring`` (writes of 0, 64 and 100 read back as the
       interface description says) and ``starvation`` (limit 63 with a
       release that needs the last entry must not hang).

Findings from layout and sign-off
---------------------------------

These came from the routing and sign-off runs rather than from the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Macro pins off the M5 tracks by 2 to 18 nm: the router jogged into
       them and broke M4 rules at the macro's edge. At the link memory, whose
       supply stripes start 48 nm inside the pin edge, the M4 patch under a
       via onto a pin reached a stripe (303 of 347 router violations, the LVS
       shorts and the DRC markers of Sign-off run 2).
     - serious
     - Every macro is placed with its pins on the M4 and M5 tracks, and an M5
       obstruction over the link memory's pin column keeps vias off its
       pins, so each is reached along its own M4 track.
     - The floorplan stage stops on any pin off a track; the router result in
       CI (Routing runs 6 to 8 B: no violation at the link memory).
   * - L2
     - Macros back to back 8 to 16 nm apart: their M1 to M4 obstructions
       broke the spacing rules (24 router violations, Routing run 8 B).
     - minor
     - Macros keep 72 nm, the M4 spacing to wide metal, unless they abut.
     - Router result in CI.
   * - L3
     - The pin channels of the FIFO pairs opened under those of the buffer
       row at the west end of the FIFO row and under the second buffer
       channel, and detailed routing failed there in four of five runs.
     - serious
     - The FIFO row is placed so that the buffer row's second and third
       channels open over FIFO macros.
     - Routing runs 9 and 10 (record Routing runs 9 and 10); router result in CI.
   * - L4
     - The FIFO macros draw 13.5 mA each on the power workload, and the grid
       shared with the other macros dropped 9.7% at them (Sign-off run 2).
     - serious
     - A grid of their own: M6 and M7 straps every 4.32 um over each FIFO
       macro, joined to M8, and the M8/M9 mesh at 10.8 um.
     - Sign-off ir check.
   * - L5
     - 59 ports met logic with no buffer (Sign-off run 1); a buffer on every
       port at placement took 1,226 buffers and crowded the FIFO strip
       (Routing run 5).
     - minor
     - After the repairs behind the clock trees, a buffer goes on each port
       that still reaches anything but a buffer or inverter (58 to 68 ports
       in Routing runs 6 to 10).
     - Sign-off electrical check (port buffers).
   * - L6
     - The starvation run's batch bound assumed that the FIFO idles only on
       a bank stall, and failed on 28 of 300 seeds where the link held
       credits throughout.
     - minor
     - The bound is worked out from the cycles in which the responses were
       presented (test plan, Batch rate), and the batch runs in 300 fixed
       orders.
     - Bench run ``starvation``.
   * - L7
     - The channel under FIFO 0 and its corner of the strip held the last
       router violations (23 in Routing run 10), where every FIFO macro's
       read data pass west and FIFO 0's own come down, and cells there took
       the channel's M1 to M4 for their pins. Repeaters and costlier repair
       on the buffer's read paths crowded the strip further (9,446
       violations, Routing run 13).
     - serious
     - Keep-outs under FIFO 0 and over its first 4 um of the strip; no
       cells added to the strip for timing.
     - Routing run 14 (record Routing runs 12 to 15); Sign-off run 4 routing
       and LVS checks; router result in CI.

Release 1.1
-----------

Release 1.1 adds the read-only ``SLOTS_PEAK`` register (Tongatapu-ROB
interface, Registers), which changes only the counters.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A peak register taken by the snapshot alone holds only the cycles
       before, so at the edge where ``SLOTS_IN_USE`` first reaches a new
       high the snapshot shows ``SLOTS_PEAK`` one below it (41 against 42
       while the slots fill, in a variant of the RTL, Bench run 2).
     - minor
     - The snapshot takes the greater of the peak register and the present
       count.
     - Bench run ``exhaust`` (24 pairs of ``SLOTS_IN_USE`` and
       ``SLOTS_PEAK`` read in consecutive rclk cycles while the slots fill
       from a peak of 0, 188 with every slot taken and after the drain, 0
       after ``lrst_n``) and the range and order checks of ``SLOTS_PEAK`` in
       every counter read (test plan, Reference model).

Release 1.2
-----------

Release 1.2 puts clock gates on the register groups that hold their value for
many cycles (Tongatapu-ROB specification, Clock gating). A review with only
the requirements and the plan worked the gating through resets, a late enable
at SS, scan, the release decision, the crossings, the tree and the choice of
groups.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The queue tail's gate enable followed ``noc_rsp_ready``. With the
       port's budget of 310 ps after the mean clock, 20 ps of uncertainty,
       the derate and a gate clocked about 145 ps ahead of its 532 flops,
       the enable kept 0 to 30 ps at SS. It also broke the rule that
       ``noc_rsp_ready`` reaches only the queue's own entries.
     - serious
     - The tail's gates were first made to open on registers alone
       (``data_valid`` and at least two entries held). The layout then
       showed the nclk tree unbalanced by the gates, and the NoC ports'
       paths missing after the tree, so the tail and the descriptor words
       are not gated at all.
     - Setup at SS in Clock tree run 3 and in sign-off; the output queue as
       in release 1.1.
   * - G2
     - Gates with 128 to 532 flops behind them need one or two buffer
       stages under the gate. At a leaf's place in the tree their flops
       arrive about 400 to 445 ps after the root at SS, over the limit of
       380 ps and 55 to 100 ps later than the ungated flops.
     - serious
     - No gate drives more than 64 flops: 10 gates on the holding register,
       blocks of eight walk-queue entries (24 gates), and a gate for each
       slot's tag, hash and predecessor (564 gates), whose flops sit apart.
       The gates are the SLVT ``ICGx2``, about 25 ps faster than the RVT
       one into a row's load.
     - Tree-stage reports of Clock tree runs 2 to 7 (arrival behind the
       gates against the rest); the project's clock-tree check and
       sign-off's clocks and slack checks on the final layout.
   * - G3
     - The plan named the slot rows' enable as ``alloc_take`` and
       ``alloc_slot``, which the allocation text places in A1. A gate built
       from the A1 signals opens one cycle before the row is written and is
       shut when the write comes, so the row keeps its old tag.
     - serious
     - The table names the A2 registers (``a2_valid``, ``a2_slot``), which
       are the signals behind the table's ``alloc_take`` and
       ``alloc_slot``.
     - Every bench run on RTL and netlists (a row that is not written
       breaks ordering at once); equivalence of the final netlist to the RTL.
   * - G4
     - The response buffer's read registers (up to 2,048 flops) load in
       fewer than 12% of cycles and were left out.
     - minor
     - None. Those registers are inside the buffer macros, whose model
       holds them, so they are no flops of the block.
     - Power breakdown of release 1.1 (the buffer unit holds 4 flops).
   * - G5
     - The plan said that every gate stays shut during its domain's reset
       and that the timer passes no edge through a gate whose test input is
       held at 1, as if the high test input shut it.
     - minor
     - Both sentences corrected. The queue tail's gates may open during
       ``nrst_n``, as its D enable did, and a high test input opens a gate.
     - Text of the specification (Clock gating).

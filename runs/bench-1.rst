Bench run 1: workload throughput and the credit gap
===================================================

The sustained workload (``+test=workload +seed=1``, 80% ordered, about one
ordered read in eight to a line already in flight, responses in random order
within a window, ``noc_rsp_ready`` high, credit limit 48) measured 0.9493
delivered responses per lclk cycle at commit ab74b6e, below the
specification's 0.95. The bench reported::

    steady window: 3797 responses presented in 4000 lclk cycles, link idle 203 cycles without a credit and 0 without an eligible read
    FIGURE rsp_per_cycle 0.9493
    counters: ordered 3556 unordered 887 dup 0 bypassed 4383 buffered 60 released 60 bank_stall 6 credit_error 0 slots 0

Only 60 responses waited, yet the link was short of credits in 5% of the
cycles. A probe in a scratch copy of the output stage counted why each credit
was held back in the steady window: all 203 cycles were the 16-cycle hold of a
waiting release, none the credit limit, the claimed-entry cap (at most 13
against 63) or a reset. Under full load C4 holds a bypass in almost every
cycle, so a candidate waited its 16 cycles and then stopped credits. By then
the link held no credit at all, so the gap took the whole round trip from
credit to C4 to arrive, six cycles in every episode, and the release used only
one of them. 159 empty C4 cycles went by with no candidate to use them.

The fix gives the release exactly the one gap that it needs. When the
candidate waits and the arrival pipeline is full (C2, C3 and C4 hold
responses and C4 bypasses), the release engine withholds one credit, and then
waits two cycles before it may ask again. The 16-cycle stop stays as the
bound. The change only ever returns fewer credits, so the credit limit and
the FIFO rule cannot be broken, and the RTL assertions on both still hold.

=================== ========================= =========================
Workload seed       ab74b6e                   b1203b1
=================== ========================= =========================
1                   0.9493 (link idle 203)    0.9878 (link idle 49)
2                   0.9495 (202)              0.9865 (54)
3                   0.9513 (195)              0.9892 (43)
=================== ========================= =========================

Seeds 4 to 12 give 0.983 to 0.993 at b1203b1. The other ten runs pass at both
commits, and ``signoff run --only lock,design,bench`` gave bench PASS with
``bench_rsp_per_cycle`` 0.9878.

Left open: each release that does not fall on a waiting arrival's cycle still
costs the link one cycle (the 43 to 54 idle cycles above). The request assumes
that the link answers a credit in the next cycle, as the bench's link does; a
slower link can see a second request before the gap arrives, which the
16-cycle stop still bounds. The starvation run's check that two batches of 64
two-read lines keep about one response per cycle passes on its seed but fails
on 29 of 260 other seeds (11 of 260 at ab74b6e); the bound is tight, and with
the gap request forced off during the batches the outcome was the same on 40
of 40 seeds, so it depends on the order of the draw, not on this change.
Gate-level simulation, equivalence and layout timing of the change were not
run here.

Lost first pair after a late S1
===============================

Run ``bench-1`` was the first whole run of the top-level bench on the
assembled RTL (commit b3ddb9e). Eleven of twelve runs passed. ``late_start``
failed::

    fail run/test=late_start: BENCH FAIL at 9189.500 ns (cycle 9190):
    decision mismatch, CU 10 (decision 2 since reset): expected split
    0x01416b cost 0x001b1dfb5e4a, got split 0x01414b cost 0x001d811d474c

The fault showed only when a CU's S1 started 12 to 44 cycles after the
previous S4 ended. Every offset from -260 to +120 cycles outside that range
was exact.

Cause. The quantizer opened its clock gate on a flag that ``slot_go`` set and
any ``cf_valid`` cleared. The transform sends a slot's pairs 49 cycles after
its ``slot_go``, so the previous S4's last pairs cleared the flag at once, the
pipe drained in the gap, and the gate was shut when the late CU's first pair
arrived. That pair of 4x4 TU 0 was never captured, its distortion and rate
were added onto the previous TU, and 8x8 node 0 lost its split.

Fix. The gate stays open from each ``slot_go`` until that slot's 512th pair.
The back-end unit bench gained a late-S1 run and a check that no pair arrives
with the pipe's gate shut. On the old RTL it fails with 32 errors, and on the
new one it passes. The admission window was derived again from the measured
2,113 cycles from S1 to the decision (W = 407).

==============================  ===========  ===========
Figure                          bench-1      bench-2
==============================  ===========  ===========
runs passed                     11 of 12     12 of 12
``cu_cycles`` (full)            2,048        2,048
``decision_latency`` (full)     2,558        2,519
``decision_latency`` (isolated) 2,369        2,370
mutants caught, all / control   not run      24 of 30 / passed
==============================  ===========  ===========

Run ``bench-2`` is commit 44c2b16 under ``signoff run --only
lock,design,bench,mutants``. Six general mutants and the cause of their
survival are listed as pending. Coverage and gate-level simulation were not
run.

Fourth pass: scan port names, trunk widths and slew at the chain hops
=====================================================================

Run ``route-6`` rebuilds the block of ``route-5`` (RTL of commit f464d98) from
global placement on, with the three fixes that the misses of ``signoff-2``
asked for. Synthesis and the floorplan are unchanged, so their databases stand.

* The stitching keeps each scan port on a net of the port's own name, and the
  core side of its buffer gets ``scan_in_N_core`` or ``scan_out_N_core``
  (commit f35c27b). ``signoff-2`` failed ``structure`` because the netlist
  written from the database named each scan port after a core net.
* The clock trunk's rule keeps each layer's own width on M4 to M7 and only
  doubles the spacing (commit f35c27b). The double-width M6 and M7 wires of
  ``route-5`` broke M6.W.3 and M7.W.3 (8 markers).
* The repair at global route aims 20% below the 320 ps slew limit (commit
  6a21e00). In ``signoff-2`` 82 SI pins of scan-chain hops were at 358 to
  372 ps at SS after routing, while the same repair at no margin had found
  only 10 nets over the limit on global-route estimates.

Placement and the tree
----------------------

Placement is the same as ``route-5``'s up to the net names, and the tree
stage again inserted 6,019 hold buffers.

Global route
------------

Global routing found no overflow, with the same demand by layer as
``route-5`` (M2 at 52.5%, 950,792 um of wire). The repair after it, at the
new slew margin::

    [INFO RSZ-0034] Found 205 slew violations.
    [INFO RSZ-0039] Resized 117 instances.
    [INFO RSZ-0038] Inserted 185 buffers in 97 nets.

Setup repair then added 9 buffers and resized 158 cells, and hold repair
added 564 buffers, leaving::

    tns max 0.00
    wns max 0.00
    worst slack max 9.56

========================  ===========  ===========
Global route repair       ``route-5``  ``route-6``
========================  ===========  ===========
Slew nets repaired        10           97 (and 117 cells resized)
Slew buffers              20           185
Hold buffers              551          564
Worst setup slack         +9.24 ps     +9.56 ps
========================  ===========  ===========

Detailed route
--------------

The detailed route (8 threads, nothing beside it) ended clean after eight
iterations in 2 hours 11 minutes, with a peak of 41.6 GB::

    iteration   0      1     2     3    4   5   6   7
    violations  31233  4062  2647  114  6   1   1   0
    minutes     32.9   46.5  31.1  17.3 2.3 0.2 0.0 1.2

Against ``route-5`` (0 violations after seven iterations, 1 hour 44 minutes
of routing, 41.3 GB), the first two iterations took 14 minutes longer. The
router ends at 739,004 um of wire.

Router memory
-------------

The ECO router of ``eco-2`` grew by about 15 GB for each tenth of its first
pass, and the full route grows by about 11 GB. To see whether the C library's
allocator arenas hold freed memory, the detailed route of ``route-5``'s
global-route database was started again with ``MALLOC_ARENA_MAX=2`` at 8
threads and stopped at 10% of its first pass:

===========================  ==============  ====================
Detailed route, 8 threads    ``route-5``     ``MALLOC_ARENA_MAX=2``
===========================  ==============  ====================
Before the first pass        3.97 GB         3.11 GB
At 10% of the first pass     14.26 GB        13.26 GB
===========================  ==============  ====================

The allocator accounts for about 1 GB, so the router's memory is its own
data and the setting was not taken into the flow. The ECO stage now starts
the router only when a net has changed, and repairs to 1 ps of margin, the
agreement of the flow's extraction with sign-off's, so that it does not
repair paths that sign-off passes.

Mutants at the ports
--------------------

At a release only the design's own testbench counts for mutants, and it
caught 24 of the 30 general mutants against a bar of 26. The checkers that
are bound into the clock gates and ``u_drs`` caught two more, but they run
as a second testbench, which the release does not count. The six survivors
of the design's own testbench were studied one by one, with a scratch
testbench that records every output in every cycle under the twelve runs and
240 further core resets at spread offsets with random back-pressure:

======  =========================================================  ==========================================
Mutant  Change                                                     Result at the ports
======  =========================================================  ==========================================
2       ``tag_valid[1]`` dropped from the merge gate's enable      the gate skips an edge after the lone
                                                                   32x32 read, so ``dec_valid`` comes one
                                                                   cycle late; now caught
10      the transform's bank-load guard stuck at 1                 two extra loads, one into a bank that is
                                                                   overwritten before use and one that
                                                                   rewrites what the bank holds
12      the merge gate held open                                   power only
13      ``cf_valid`` dropped from the quantizer's stream end       ``pair_count`` is 511 only with
                                                                   ``cf_valid`` high
16      ``copy_valid[2]`` dropped from the copy's busy term        redundant: the write of the word before
                                                                   holds the term high
21      ``u_drs`` write enable stuck at 1                          rewrites entries that are never read again
======  =========================================================  ==========================================

The testbench now times the decision of every CU that arrives at full rate
at an idle lane to exactly ``256 + T_dec`` = 2,369 cycles after its first
beat, as the specification's admission window section gives it, which
catches mutant 2 in every run that has such a CU. Run ``function-3`` (the
CI's function checks, ``make bench``): all 12 runs pass, coverage 100% of
lines and branches, general mutants 27 of 30 with both testbenches and
25 of 30 (83.3%) with the design's own alone, control 18 of 20 and 16 of 20.
The other five survivors reach no output under any input that we found, so
the release bar stays one mutant short; the design and the draw are left as
they are.

Sign-off of the base block
--------------------------

Run ``signoff-3`` is the whole sign-off run on the final database of
``route-6`` (``make -k signoff VARIANT=base``, flow of commit 6a21e00), with
the power runs ``power-quarter-3`` and ``power-idle-3``. Every check that
failed in ``signoff-2`` now passes: the netlist has no undriven input and no
fighting drivers, the worst slew is 304.3 ps at SS (limit 320), and the DRC
deck finds no marker outside a stock block's classes. The run still ended in
SIGNOFF FAIL, but only on the five pending rows that no longer had anything
to cover::

    fail pending/undriven: nothing fails under the pending row rqt_lane:structure:undriven: remove the row
    fail pending/rule/M6.W.3: nothing fails under the pending row rqt_lane:drc:rule/M6.W.3: remove the row
    fail pending/slew/*: nothing fails under the pending row rqt_lane:electrical:slew/*: remove the row
    SIGNOFF FAIL rqt_lane (not signed off): 25 passed; failed: structure, drc, electrical

The rows were removed before the next run.

==============================  ================  ================
Figure                          ``signoff-2``     ``signoff-3``
==============================  ================  ================
Undriven pins, fighting nets    8, 8              0, 0
Slew over 320 ps at SS          82 (worst 372)    0 (worst 304.3)
DRC markers (non-stock)         8                 0
Setup, worst (func, SS)         +18.1 ps          +22.0 ps
Hold, worst (FF)                +2.2 ps           +2.9 ps
Clock insertion, skew (own)     288.0, 41.6 ps    287.8, 40.9 ps
Port skew                       11.2 ps           11.3 ps
Static drop                     1.15%             1.16%
Placed cells                    134,112           134,292
Utilization                     55.09%            55.15%
Routed wire                     738,951 um        739,004 um
Power at TT, full load          62.25 mW          62.26 mW
Idle, quarter to full (cells)   0.099, 0.328      0.099, 0.328
==============================  ================  ================

The project's own checks passed on the same database: the outline, the SLVT
share (2.74%), the routing layers and supply pins, the clock tree at SS
(``clk`` 287.8 ps and 40.9 ps, ``cfg_clk`` 111.6 ps and 10.6 ps), both power
ratios, the scan shift through all eight chains (2,602, 2,600, 2,602, 2,601,
2,602, 2,601, 2,602 and 59 flip-flops) and the four-state reset check.

The ECO stage
-------------

On this database the ECO stage at its first margins (5% of slew) found one
net at 304.3 ps, between its target of 304 ps and the limit, buffered it,
and went to route the two changed nets, which takes the router over the
whole block (about two hours and 42 GB). The run was stopped before routing.
Sign-off measured exactly the same worst slew on the same pin
(``u_xform.u_group_c.data_q[147]`` SI, 304.282 ps, the flow's final report
304.28 ps), so the margin was cut to 1% (commit 760a5d0). Run ``eco-3`` then
found no slew, setup or hold violation within its margins, changed no net
and skipped the router::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    nets to reroute: 0
    no net changed, detailed route skipped

Its database differs from the base only in the filler cells, which it
removes and places again.

Sign-off of the ECO result
--------------------------

Run ``signoff-4`` is ``make -k signoff`` on the ECO result (flow variant
``eco``, configuration of commit b4d59a2, which drops the five stale pending
rows), with the power runs ``power-quarter-4`` and ``power-idle-4``::

    PASS  structure    7 of 7 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 689 s
    PASS  slack        36 of 36 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  mutants      2 of 2 items passed, 2115 s
    SIGNOFF PASS rqt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals ``signoff-3``'s (the table above), as the two databases
differ only in their filler cells. The project's own checks passed on it
with the same figures, so the block is signed off. The run took 35 minutes
at 8 threads beside its two power runs.

Hand-off and the release bars
-----------------------------

Run ``handoff-3`` (``make handoff`` on the same database and sign-off runs)
wrote all 28 views and read each back, including the netlist at each corner
with its SPEF, which failed on the scan port names in ``handoff-2``::

    parasitics SS: 1599 drivers without a load have none, every other net has them
    func SS setup 22.0 ps, hold 20.8 ps
    524 arcs compared, 0 missing from the model, 0 through an SRAM (estimates)
    handoff: 28 views in build/handoff, each read back

Run ``release-1`` is ``signoff run signoff/rqt_lane.toml --release`` on the
same database. Every check passes but mutants, where the release counts only
the design's own testbench::

    FAIL  mutants      1 of 2 items passed, 2071 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants

Not run: a ``make signoff`` from an empty build folder (synthesis and the
floorplan were kept, since their inputs matched by content).



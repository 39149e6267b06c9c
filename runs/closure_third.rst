Third pass: routed gated design, ECO stage and sign-off
=======================================================

Run ``route-4`` starts from the tree database of ``route-3`` (RTL of commit
f464d98) and goes on through global and detailed routing, the final views,
the ECO stage and sign-off.

Global route with less M2 demand
--------------------------------

The detailed route of ``route-2`` spent 37 minutes on its first iteration and
was still at 5,132 router violations after two hours; most of them were on
M2 (the first iteration left 11,397 end-of-line keep-out and 3,821 short
markers there), where global routing had put 43% of the tracks to use. The
flow now cuts the global router's capacity on M2 by 55% and on M3 by 35%
before global routing (``flow/grt_layers.tcl``, the setting of run
``grt-trial-1``), and leaves M4 to M7 at the platform's 25%. The placer does
not read it, so placement and the tree are those of ``route-3``.

Global routing (``5_1_grt``, 13.6 minutes at 8 threads, 4.1 GB) found no
overflow after one extra iteration::

    Layer   Resource   Demand    Usage (%)
    M2      543162     285773    52.61%
    M3      1133283    395033    34.86%
    M4      1055700    375988    35.62%
    M5      1083885    127385    11.75%
    M6      833511     100323    12.04%
    M7      795380     9995      1.26%
    Total wirelength: 950792 um

Against ``route-3``, M2 demand fell from 422,378 to 285,773 and the wire grew
by 0.4%. The repair after it fixed 10 slew nets (20 buffers), added 9 setup
buffers and 227 hold buffers, and left::

    tns max 0.00
    wns max 0.00
    worst slack max 9.24

Hold after the repair: +8.7 ps by the flow's estimate, worst of both corners, 139,040 cells
with 18,394.3 um2 of standard cells.

Detailed route, stopped on the trunk's wide wires
-------------------------------------------------

The detailed route (8 threads) ran twelve iterations in 2 hours 45 minutes
and was then stopped. Its violations by iteration::

    iteration   0      1      2      3    4    5    6    7    8    9    10   11
    violations  33291  4831   3720   662  457  360  308  257  240  202  188  187
    minutes     33.8   45.2   33.4   18.8 5.0  3.3  3.3  2.9  3.1  3.6  3.3  4.2

Against ``route-2`` the first iteration found 19% fewer violations (33,291
against 41,126) in 8% less time, and the second ended at 4,831 against
6,798; memory stayed at 38 GB between iterations and peaked at 42.0 GB
(40.5 GB in ``route-2``), with no other run beside it.

From the 10th iteration on, the count stood still, and the router's report
of the 10th iteration shows why: 186 of its 188 markers lie on the clock
trunk's nets, 168 of them ``Rect Only`` on M4 and M5 and 18 metal spacing.
M2 to M5 allow only rectangles (``RECTONLY`` in the technology LEF), and the
trunk's non-default rule gave its wires double width on M4 to M7. Where such
a wire meets the narrower landing pad of a via, the union is an L or T
shape, which no rerouting mends; the remaining iterations to the router's
limit of 64 would have taken about three more hours for nothing. Every other
net was down to two markers.

The trunk's rule now keeps double width only on M6 and M7 and double
spacing on all four layers (``flow/clock_trunk.tcl``). Since that script
builds the trunk ahead of the tree builder, the tree stage, global routing
and detailed routing run again from the placed database (run ``route-5``).

Tree and global route with the narrower trunk rule
--------------------------------------------------

Run ``route-5`` reran the tree stage from the placed database of ``route-2``
with the changed trunk rule. The tree is the same as before, since the
clock wires are estimated on M5 at its own width (``scripts/check_clock_tree.py``
on ``4_cts.odb``, SS, placement parasitics)::

    clk: 18,210 register and 9 SRAM clock pins, 2342 buffers, 1518 inverters and 333 clock gates, largest fanout 20
    PASS clk/insertion: 320.4 ps, limit 350 ps
    PASS clk/skew: 45.8 ps, limit 80 ps
    PASS cfg_clk/insertion: 134.6 ps, limit 350 ps
    PASS cfg_clk/skew: 12.7 ps, limit 80 ps

with 6,019 hold buffers from the tree stage's repair, as in ``route-2``.
Global routing (14.7 minutes) gave the same demand as ``route-4`` to the
track (M2 285,773, 950,792 um, no overflow). The repair after it left setup
at +10.2 ps and hold at +6.7 ps by the flow's estimate (worst of both
corners), with 7 setup and 551 hold buffers; 139,362 cells with 18,417.8 um2
of standard cells.

Detailed route of ``route-5``
-----------------------------

The detailed route (8 threads) ended clean after seven iterations, in
1 hour 51 minutes in all (6,644 s), with a peak of 42.2 GB of the machine's
47 and nothing large beside it::

    iteration   0      1      2      3    4    5    6
    violations  31088  3894   2561   121  5    3    0
    minutes     28.0   36.8   24.1   13.3 1.7  0.1  0.1

    Total wire length = 738951 um   (M2 149,654; M3 236,332; M4 223,165;
                                     M5 67,649; M6 56,182; M7 5,965)
    Total number of vias = 1285911

Against ``route-4``, whose trunk wires were wide on M4 and M5, the first
iteration found 2,203 fewer markers and the route converged instead of
standing at 187. This is the first gated block routed to the end.

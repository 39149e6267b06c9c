Trial builds at other transform sizes
=====================================

With ``N_MULT`` a parameter of ``rqt_lane``, we built the lane at the other
sizes that the specification allows, to see what each one costs. Runs
``synth-n24``, ``synth-n40`` and ``synth-n48`` synthesized the RTL of the
parameter change with the released synthesis settings (``make synth
N_MULT=24`` and so on, each into a build folder of its own). The synthesis
of the same RTL at 32 gives the released netlist byte for byte, so it stands
for the released lane below. Runs ``place-n24`` and ``place-n48`` then took
24 and 48 through floorplan, global placement, detailed placement and the
clock-tree stage with its repair. Nothing was routed. Every figure here is a
trial figure from placement estimates, not a sign-off figure.

.. image:: placed_n24.png

The picture is the 24-multiplier lane after the clock-tree stage
(``4_cts.odb``), drawn by ``scripts/layout_picture.py``. The macros and pins
sit where they sit in the released floorplan, on a die 7.6% smaller.

Synthesis
---------

The counts come from ``scripts/unit_sizes.py`` on each ``1_synth.odb``.
Cells are every standard-cell instance of the synthesized netlist: logic,
flip-flops, clock gates, the ``BUFx2`` that synthesis puts on high-fanout
nets (5,939 at 24 to 8,541 at 48) and one tie cell. The nine SRAMs are not
counted. Flip-flops include the synchronizers and the flip-flops of inferred
memories. Clock gates are the RTL's own, before placement copies them. The
cell area is that of the standard cells as synthesized, with plain
flip-flops. The outline is sized from the area with scan flip-flops, so that
row is given too.

=====================  ==================  ==================  ==================  ==================
Synthesis              24                  32                  40                  48
=====================  ==================  ==================  ==================  ==================
Cells                  111,190 (-11.3%)    125,360             138,755 (+10.7%)    151,277 (+20.7%)
Flip-flops             16,924 (-7.4%)      18,269              19,760 (+8.2%)      21,253 (+16.3%)
Clock gates            82 (-9)             91                  100 (+9)            109 (+18)
Cell area (um2)        14,053.4 (-10.5%)   15,705.2            17,352.5 (+10.5%)   18,918.6 (+20.5%)
With scan flip-flops   15,287.1 (-10.3%)   17,037.0            18,793.0 (+10.3%)   20,467.9 (+20.1%)
Run time, memory       2 min 12 s, 1.6 GB  2 min 52 s, 1.8 GB  3 min 0 s, 2.0 GB   3 min 21 s, 2.2 GB
=====================  ==================  ==================  ==================  ==================

At 32 the run time is the sum of the flow's own step times, and at the other
sizes the wall time of the make target.

All of the growth is in the transform. Each group of eight multipliers adds
12,500 to 14,200 cells and about 1,490 flip-flops (1,345 from 24 to 32): a
row lane of 800 to 947, a multiplier group of 412 and 133 in inferred
memories. The other units keep their flip-flops and gates, apart from one
more flip-flop in the sequencer at 24, whose S3 runs 741 cycles. The gates
grow by nine a group.

Outline of a trial size
-----------------------

The released lane keeps its frozen outline. A trial size gets one from
``flow/trial_outline.py``, which applies the rule that set the frozen outline
to its own synthesis: cells with scan flip-flops plus SRAM at
52% of the core, a 3:2 die, and the frozen outline's margins of 1.836 um at
the west and east edges and four rows (1.080 um) at the north and south. The
core height is a whole number of rows, and the die is the widest on the
0.108 um site grid that stays within 3:2. The row count is the one that
brings the utilization nearest 52%. The Makefile runs that script instead
of the frozen outline only when ``N_MULT`` is not 32, and hashes it into the
floorplan stage's inputs only then, so the released lane's stages do not
rerun. Macros and pins are then placed by role exactly as
in the released floorplan, since that step finds them by query and measures
from the core edges.

Applied to the 32 synthesis, the rule gives the frozen outline exactly::

    cell area 17037.0 um2 with scan flip-flops, SRAM area 5979.1 um2
    core 257.472 x 171.990 um at 0.5198, 637 rows
    die 261.144 x 174.150 um, aspect 1.4995

Only the utilization differs, 51.98% against 52.00% at freeze. The gated
RTL takes 11.8 um2 less than the RTL at freeze (17,037.0 against
17,048.8 um2 with scan flip-flops), while one row more or less moves the
utilization by about 0.15 points (52.12% at 636 rows, 51.81% at 638), so
both syntheses come to the same 637 rows. The sizing used before freeze
rounded the core width instead and derived the side margins from it. On the
32 synthesis it would give a core one site narrower (257.364 um) and a die
one site wider (261.252 um), which is why the trial rule holds the margins
fixed.

======  =================  =================  ==========  ===========  ==========
Size    Die (um)           Core (um)          Die (um2)   Starting     Die area
                                                          utilization  against 32
======  =================  =================  ==========  ===========  ==========
24      251.100 x 167.400  247.428 x 165.240  42,034.1    52.01%       -7.6%
32      261.144 x 174.150  257.472 x 171.990  45,478.2    51.98%       frozen
40      270.864 x 180.630  267.192 x 178.470  48,926.2    51.95%       +7.6%
48      279.828 x 186.570  276.156 x 184.410  52,207.5    51.93%       +14.8%
======  =================  =================  ==========  ===========  ==========

The outline at 40 was computed but not placed. ``scripts/check_floorplan.py``
passes on the globally placed database at 24 and at 48 (utilization, outline,
macro edges, orientations and channels, pin sides, the eight chains and the
layers).

Placement and the clock tree
----------------------------

The flow is the released one with no setting changed: the scan swap, eight
chains stitched by location, the scan-enable tree, clock gates copied by
location, the designed trunk with the tree builder below the gates, then the
port budgets and the repair of setup and hold with 10 ps margins, at SS and
FF with the 5% derates and the clock uncertainty of the constraints. Each
trial ran on 4 threads, two trials side by side. The 32 column is the
released database of ``route-6``, which was built on 8 threads.

Setup after placement is the flow's own report at detailed placement. The
flow writes its report of the tree stage before ``flow/cts_post.tcl`` repairs
timing, so the figures after repair were read from ``4_cts.odb`` with its SDC,
the stage settings and placement parasitics, corner by corner, in an OpenROAD
session. Read the same way, the released ``3_place.odb`` gives the flow's own
report exactly (-31.78 ps, TNS -722.74 ps). Clock arrivals come from
``scripts/check_clock_tree.py`` on ``4_cts.odb`` (late, at SS, from
placement).

==================================  ==================  ==================  ===================
After placement and the tree        24                  32 (``route-6``)    48
==================================  ==================  ==================  ===================
Setup at SS after placement         +2.1 ps             -31.8 ps            -54.9 ps
TNS at SS after placement           0                   -722.7 ps           -2,637.4 ps
Setup endpoints under the margin    47                  434                 677
Setup at SS after repair            +15.5 ps            +11.4 ps            +10.1 ps
TNS at SS after repair              0                   0                   0
Hold at FF after repair             +9.8 ps             +9.5 ps             +9.7 ps
Hold buffers                        6,169               6,019               6,585
Clock gates after copies            304                 333                 407
Clock insertion and skew, SS        314.1 ps, 48.6 ps   320.4 ps, 45.8 ps   339.2 ps, 54.3 ps
Cells after repair, taps apart      119,466 (-10.5%)    133,534             160,193 (+20.0%)
Cell area after repair (um2)        16,443.4            18,220.7            21,855.5
SLVT cells                          3,218 (2.69%)       3,541 (2.65%)       4,141 (2.59%)
==================================  ==================  ==================  ===================

The flow's lines at 48::

    [INFO FLW-0921] 109 clock gates, 298 copies added.
    [INFO FLW-0924] Scan-enable tree: 21261 pins, 1170 buffers in 4 levels.
    [INFO FLW-0931] Clock trunk to 407 gates over 64 taps, tree builder on 384 nets.
    [INFO RSZ-0094] Found 677 endpoints with setup violations.
    [INFO RSZ-0051] Resized 65 instances: 11 up, 0 up match, 0 down, 54 VT
    [INFO RSZ-0046] Found 5584 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6585 hold buffers.

Both sizes went through every stage in one pass. At 24 placement alone meets
setup. At 48 detailed placement misses by up to 55 ps, and the tree stage
repairs it as it does at 32, with 65 resized cells (54 of them moved to
SLVT) and three buffers. The SLVT cells are almost all in the clock tree
(buffers, inverters and gates), so their share stays near 2.6% at every
size. The larger die at 48 lengthens the trunk, though::

    register pins: 21,194 from 284.9 to 339.2 ps
    PASS clk/insertion: 339.2 ps, limit 350 ps

That is 19 ps past the 320 ps that the specification aims at before routing
and 11 ps inside the limit. In ``route-1`` the routed insertion came out
34 ps below its placement estimate, but at 48 that has not been shown on a
routed block.

No flow script depends on the size. The trunk splits whatever gates there
are into 64 taps (4.75 gates a tap at 24, 6.4 at 48), the gate copies and the
scan-enable tree work from locations, and the chains are cut by count.

========================  ===================  ===================
Run time, peak memory     24                   48
========================  ===================  ===================
Floorplan                 1 min 12 s, 1.1 GB   1 min 28 s, 1.3 GB
Global placement          7 min 18 s, 1.9 GB   9 min 43 s, 2.3 GB
Detailed placement        5 min 34 s, 1.5 GB   7 min 30 s, 1.8 GB
Clock tree and repair     5 min 17 s, 2.4 GB   8 min 38 s, 3.0 GB
========================  ===================  ===================

Times are the wall time of each make target and memory the peak of its
largest process.

Not checked
-----------

Nothing failed. Nothing was routed either, so there is no figure here with
extracted parasitics, no detailed-route memory, DRC, drop or power, and no
sign-off check ran at any trial size. No simulation was run on these
netlists. The 40-multiplier lane was synthesized and its outline computed,
but it was not placed. The flow repeats its results only at the same thread
count, and the 32 synthesis was not placed on 4 threads, so the 32 column
comes from a build on 8.

Release 1.2 trials
==================

Release 1.2 recovers power and area from release 1.1.1's block after
synthesis, on the same RTL, synthesized netlist, outline and testbench. The
levers come from the run record "Where the power and the cells go". Each was
tried on its own and then together, at the tree stage and at global route,
before any detailed route, and measured against a baseline that was rebuilt
and measured the same way. This record covers the variant, the measurement,
the trials and the block's own build to global route (``block-1.2-grt``),
all with the flow and settings of commit cb77e25 and the measurement of
commit 696bf40.
The detailed route, the ECO stage, sign-off and the hand-off of the
recovered block followed later, in the run record "Release 1.2: power and
area recovery, routed and signed off".

The variant
-----------

``BLOCK=1.2`` builds the block from ``flow/config_1_2.mk``, which includes
release 1.1.1's ``flow/config.mk`` and sets only placement and later
variables, with its hooks in ``flow/recovery/``. Its flow, sign-off, check
and hand-off folders are its own (``build/flow-1.2`` and so on), and
sign-off's configuration takes the flow folder as a variable (``work``), so
the same ``make`` targets sign off either block. Release 1.1.1's stage
inputs did not change: every stage's input hash for ``BLOCK=1.1.1`` is made
of the same files and strings as before.

The first build of the variant's folder (run ``base-1.2-grt``, with
``flow/config_1_2.mk`` holding only the include) reproduced release 1.1.1:
the synthesized netlist is byte-identical to ``synth-32``'s
(``2b382d81...``), the floorplan, the placed and the tree-stage databases
are byte-identical to ``route-6``'s, and the global-route database has the
same instances, locations and connections (its file differs in bytes that
hold no netlist or placement). The stages from placement on took 56 minutes
on 8 threads.

``scripts/check_block_files.sh`` runs ``make`` targets under ``strace`` and
fails if any file of the other block's build folders is opened, looked up or
run, or if none of the block's own is. In run ``block-files-1`` it passed on
``make BLOCK=1.2 check_synth check_outline check_floorplan early`` (88 paths
of the block's own folders, none of release 1.1.1's), and it failed on
``make BLOCK=1.2 check_synth WORK=$PWD/build/flow``, which reads release
1.1.1's netlist. The same check on the whole ``make signoff`` of the
recovered block is left to the full run.

Measurement
-----------

``scripts/trial_power.py`` writes each trial's own netlist from its database,
simulates it with the locked testbench in Verilator (zero delay, the kit's
cell models and the project's SRAM and clock-gate models), records every
net's activity over the testbench's power window as SAIF, and computes power
at TT in OpenSTA with parasitics estimated from placement, or read from a
SPEF. On the signed-off database with sign-off's TT parasitics it gave
38.177 mW of standard-cell power against sign-off's 38.168 mW, with the
clock at 12.211 mW on both sides. The two instance tables name the same
cells, and every instance above 1 uW agrees within 2%. The 1,970 instances
outside 2% are all under 1 uW (50 uW in all), most of them the flip-flops
that capture SRAM read data, since the SRAM model drives unknown data while
the SRAM is disabled and Verilator makes it 0. With estimated parasitics the
same database reads 38.49 mW (+0.8%), and release 1.1.1's tree-stage and
global-route databases read 38.44 and 38.49 mW, so only trials at the same
stage are compared. The kit's flip-flop models update through primitives
that race at zero delay in Verilator (the testbench failed on the netlist
with them), so the tool models each kit flip-flop and latch with the same
function and nonblocking updates (``scripts/trial_power/flops.v``). A copy of
the tree-stage database with one XOR2 swapped for an XNOR2 fails the
testbench and the tool, as does a missing SPEF. A run takes about 8 to 13
minutes on 4 threads from a cold start, most of it in the Verilator build,
and two minutes for a second workload on the same netlist.
``scripts/power_classes.py`` then splits each table by class. Glitches are
not counted at zero delay, as in sign-off's own power check.

The baseline is release 1.1.1's tree-stage database rebuilt from
``3_place.odb`` at the trials' 4 threads (``trial-baseline``, byte-identical
to ``route-6``'s) and, for global route, release 1.1.1's settings run from
placement at 4 threads (``trial-baseline-place``, the same placement as
``route-6`` byte for byte, and the same instances, locations and
connections after global route).

Levers one at a time
--------------------

Power is the standard-cell power at TT, full load, on each trial's own
netlist. Clock insertion and skew are the project's own check
(``scripts/check_clock_tree.py``) at SS on the tree-stage database with
estimated parasitics, which read the baseline 32 ps later than sign-off's
extraction of the routed block (320.4 against 287.8 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Cells mW
     - Clock network mW
     - Hold buffers
     - Area um2
     - Insertion / skew ps
   * - ``trial-baseline``
     - release 1.1.1
     - 38.44
     - 12.49
     - 6,019
     - 18,220.7
     - 320.4 / 45.8
   * - ``trial-dummy``
     - no dummy loads
     - 37.64
     - 11.70
     - 5,872
     - 18,062.9
     - 319.5 / 44.9
   * - ``trial-buf6``
     - gate trees of BUFx6f
     - 34.96
     - 9.00
     - 6,130
     - 18,033.1
     - 316.1 / 50.1
   * - ``trial-buf4``
     - gate trees of BUFx4f
     - 34.20
     - 8.23
     - 6,855
     - 18,034.5
     - 325.8 / 58.1
   * - ``trial-trunk``
     - trunk one size down
     - 38.15
     - 12.21
     - 5,835
     - 18,199.6
     - 313.7 / 43.4
   * - ``trial-scan-order``
     - chains by gate copy
     - 37.80
     - 12.47
     - 2,364
     - 17,931.9
     - 320.1 / 46.2
   * - ``trial-hold-cells``
     - hold cells for the repairs
     - 38.36
     - 12.49
     - 4,948
     - 18,286.9
     - clock as baseline

The gate trees carry most of the gain. A gate copy drives about 60 sinks and
the tree builder splits them into H-tree branches of at most 15, so its
BUFx12 drove 9 sinks at the median. With BUFx6f the internal power of the
buffers below the gates fell from 6.31 to 2.88 mW while their switching power
stayed at 3.38 mW, so the clock network fell by 3.49 mW, and insertion by 4
ps. BUFx4f saved another 0.76 mW but took skew from 50 to 58 ps, insertion
up by 10 ps and the hold buffers to 6,855. Sign-off leaves 2.9 ps of hold at
FF on release 1.1.1's block, and the recovered block meets its power targets
with BUFx6f, so BUFx6f was kept. The dummy loads were worth 0.79 mW in the clock network and 158 um2,
and without them the skew did not grow. The trunk one size down saved 0.28
mW at every load (its internal power fell from 0.93 to 0.68 mW), and
insertion came out 7 ps shorter.

Ordering the chains by gate copy cut the shift hops that cross from one copy
to another from 11,451 to 2,125 (the rest are where a chain passes from one
copy's group to the next, and inside synchronizer pairs and pipeline
followers that stay together), and the hold buffers from 6,019 to 2,364. It
also saved 0.64 mW: 0.28 mW in the flip-flops, 0.14 mW in repair buffers
(3,189 against 3,335) and 0.14 mW in hold buffers. The kit's hold cells
alone turned the 6,019 BUFx2 into 4,948 HB4xp67, the cell that the repair
picks for the most delay for its area. That is fewer cells but more area,
since each is 0.102 um2 against 0.073. With the chains ordered they stand in
for the chains of BUFx2 on the paths that needed more than one: 1,639 cells
in ``trial-combined`` (167.3 um2) against 2,364 (172.3 um2).

Levers together
---------------

``trial-clock-power`` takes every lever above except BUFx4f, from
placement. ``block-1.2-grt`` is the block's own build with the same settings
(``make BLOCK=1.2 grt``, 8 threads), and its tree-stage and global-route
databases have exactly the instances, locations and connections of the
trial's (4 threads).

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline, global route
     - Release 1.2, global route
   * - Clock network, full load mW
     - 12.49
     - 7.78 (-37.7%)
   * - Flip-flops, full load mW
     - 10.95
     - 10.72
   * - Hold buffers
     - 6,583 (6,019 + 564), 479.9 um2, 0.243 mW
     - 1,709 (1,635 + 74), 174.4 um2, 0.037 mW
   * - Other repair buffers
     - 3,529, 2.62 mW
     - 3,233, 2.40 mW
   * - Datapath, full load mW
     - 12.18
     - 12.15
   * - Clock network, quarter and idle load mW
     - 5.68 and 3.35
     - 3.86 and 2.52 (-24.9% at idle)
   * - Standard cells, full load mW
     - 38.49
     - 33.10 (-14.0%)
   * - Standard cells, quarter and idle load mW
     - 12.74 and 3.95
     - 10.75 and 3.11 (ratios 0.325 and 0.094)
   * - Standard-cell area um2
     - 18,289.1
     - 17,583.6 (-3.9%)

The idle and quarter-load figures come from the same measurement with the
testbench's idle and quarter runs. Repair at the tree stage
and at global route kept the released margins (10 ps of setup and hold
margin, on top of the constraints' uncertainty). After the repair at global
route the worst setup slack was +10.03 ps and the worst hold slack +10.01
ps, as the repair aims, against +10.48 and +10.00 ps for release 1.1.1. Global route had no overflow, and its slew
repair added 36 buffers on 20 nets (185 in release 1.1.1). Clock insertion
was 311.5 ps and skew 50.7 ps at the tree stage, against the baseline's
320.4 and 45.8 ps.

From the block's logs (``4_1_cts.log``, ``5_1_grt.log``)::

    [INFO RSZ-0046] Found 1698 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1635 hold buffers.
    Total          5444896       1151446           21.15%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 36 buffers in 20 nets.
    [INFO RSZ-0046] Found 76 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 74 hold buffers.

.. image:: placed_1_2.png

The picture (``runs/placed_1_2.png``, by ``scripts/layout_picture.py``) is
the block's global-route database: the SRAMs in orange, the cells in blue.

The floorplan check, whose chain items CI runs, passed on the trial's placed
database and on the block's own (``block-files-1``): eight chains, each on
one clock, every scan flip-flop on a chain, no chain ending on a
synchronizer's first stage. ``signoff run --early`` on the block's placed
database passed its five checks. The project's scan shift simulation
(``scripts/scan_shift.py``, the own check ``check_scan``) passed on the
netlist of the block's global-route database (run ``scan-1.2-grt``): all
18,269 flip-flops on eight chains of 2,600 to 2,602 and 59, every chain
shifting its pattern through with no mismatch.

The datapath
------------

``trial-recover`` sized the datapath down at global route where the slack
allowed (``repair_timing -recover_power 100`` after the stage's repairs, in
``flow/recovery/grt_post.tcl``). It resized 2,098 cells, gained 28 um2 and
no power (33.13 against 33.10 mW: the datapath rose by 0.12 mW and the
repair buffers fell by 0.07), and took setup at global route from +10.03 to
+5.02 ps, under the flow's 10 ps margin. It is not used. The flow's own
``RECOVER_POWER`` setting stops with two corners loaded, on a
``report_power`` without ``-scene`` (STA-0103), which is why the step ran in
a hook. Leakage is 0.30 mW in all, so a higher threshold voltage has little
to give.

Not done
--------

* Detailed route, the ECO stage, sign-off, the power workloads at quarter
  load and the hand-off of the recovered block. The figures above are
  estimates from placement parasitics.
* The block-files check on a whole sign-off run.
* Quarter-load power was measured on the block and its baseline only, and
  idle power on those and the tree-stage baseline.

Weaknesses: every figure here rests on estimated parasitics, and the
measurement models the kit's flip-flops itself and reads unknown SRAM data
as 0. Skew at the tree stage rose from 45.8 to 50.7 ps (estimate), while
release 1.1.1 signs off with 2.9 ps of hold at FF, so hold at FF is the
figure to watch when the recovered block is routed and extracted.

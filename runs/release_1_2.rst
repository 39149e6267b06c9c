Release 1.2: power and area recovery, routed and signed off
===========================================================

Release 1.2 is release 1.1.1's lane with its power and area recovered after
synthesis. The RTL, the synthesized netlist (run ``synth-32``), the outline,
the macro placement, the constraints and the testbench are those of release
1.1.1. What changed is the physical build from global placement on, with the
settings that the trials chose (run record "Release 1.2 trials"): the chains
ordered by clock-gate copy, gate trees of ``BUFx6f``, no dummy loads, the
trunk one size down and the kit's hold cells for the hold repairs. This
record covers the detailed route of that block (``route-7``), its ECO stage,
its whole sign-off run (``signoff-6``, ``power-quarter-6``,
``power-idle-6`` and the own checks), with the flow and settings of commit
88541ee, and its hand-off (``handoff-8``), with the characterization fix of
the commit that lands this record.

Detailed route
--------------

``make BLOCK=1.2 eco`` went on from the block's global-route database
(``block-1.2-grt``). The detailed route (8 threads, nothing beside it) ended
clean after seven iterations in 1 hour 49 minutes, with a peak of 41.2 GB,
against 2 hours 11 minutes and 41.6 GB for ``route-6``::

    iteration   0      1     2     3   4  5  6
    violations  29578  3592  2242  70  4  4  0

It has 655,435 um of wire and 1,218,687 vias, against 739,004 um and
1,287,232 for ``route-6``, and 6,693 fewer cells: 1,523 dummy loads, 4,874
hold buffers and 296 other repair buffers. The flow's final report at the slow corner
read setup at +28.90 ps.

The ECO stage
-------------

The first ECO run (``eco-4``) stopped in its placement check, on 73 port
buffers that it had added and then held off the site grid. The stage adds a
buffer at any port that drives no cell whose name starts with ``BUF``. In
release 1.1.1 the hold buffers were ``BUFx2``, so a hold buffer right behind
a pin passed as its port buffer. In release 1.2 the first cell behind 73
inputs is an ``HB4xp67`` hold cell, which is a buffer by its Liberty
function but not by its name.
The stage also took its list of unchanged cells after adding the port
buffers, so they were held in place with the rest. ``signoff run --only
electrical`` on the routed database (``probe-electrical-1``) passed its port
check with the hold cells where they are::

    electrical port_buffers pass 0 ports meet logic with no buffer or pad between

So release 1.2's ECO stage has a script of its own (``flow/eco_1_2.tcl``,
chosen by ``BLOCK``, with release 1.1.1's ``flow/eco.tcl`` and its stage hash
unchanged), in which any cell of buffer function counts and added port
buffers are legalised with the repairs.

The second run (``eco-5``) added no port buffer and found no setup miss, and
its hold repair inserted two buffers for two SRAM data inputs. Four nets
changed, but the router went over the whole block again, at 25 minutes and
43.8 GB a pass, and held 1,330 spacing markers (275 on M1, 1,054 on M2, 1 on
M3) through its first two passes unchanged. It was stopped there.

The two misses are real. Sign-off's own timing of the routed database
(``signoff run --only slack``, ``probe-slack-1``) read::

    fail hold/func/FF: -0.001649 ns (at least 0), u_out.store_wdata[52]$_DFFE_PP_/QN to
      u_out.u_ls3.u_macro/wd_in[52]; 2 of 37436 endpoints miss, by 0.002027 ns in all

The second endpoint is ``u_out.u_ls0.u_macro/wd_in[58]`` at -0.378 ps. Each
path ends in a ``BUFx2`` (``place8131``, ``place8119``) that drives the SRAM
pin alone. The SRAM's clock arrives 30 ps after the store register's, and
the SRAM asks for 50 ps of hold.

The kit's ``HB2xp67`` has the outline of ``BUFx2`` (0.27 x 0.27 um) and more
delay. Its input pin covers every shape of ``BUFx2``'s, and its output pin
keeps ``BUFx2``'s upright bar, while its two short bars are shorter. A
``BUFx2`` whose routed vias all land on pin shapes that both cells share can
therefore become an ``HB2xp67`` with its wiring as it is. The ECO stage now
does that first, for every path under the 1 ps hold margin, and only what
is left goes to the hold repair that inserts buffers. In ``eco-6`` it swapped
the two drivers, nothing else needed repair, and the router was not
started::

    hold swap: place8131 BUFx2_ASAP7_75t_L to HB2xp67_ASAP7_75t_L for u_out.u_ls3.u_macro/wd_in[52] at -1.649 ps
    hold swap: place8119 BUFx2_ASAP7_75t_L to HB2xp67_ASAP7_75t_L for u_out.u_ls0.u_macro/wd_in[58] at -0.378 ps
    worst slack min 1.76
    worst slack max 28.90
    nets to reroute: 0
    no net changed, detailed route skipped

The landing check was run on its own (``scripts/hold_swap_landings.tcl``,
which reads the check's procedures from the ECO script, run
``swap-check-1``) on the two swapped cells and on ``place8125``, a third
``BUFx2`` at an SRAM input whose output via sits on the lower short bar. It
keeps that one, as it must::

    place8125 R0 pin Y via at 189 45 nm: off the shared shapes
    place8125 BUFx2_ASAP7_75t_L: kept

Sign-off
--------

``make BLOCK=1.2 -k signoff RECORD=--record`` ran the whole sign-off run,
the quarter and idle power workloads and the own checks on ``eco-6``'s
database. ``signoff-6`` ends in **SIGNOFF PASS** with nothing pending (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable, as in ``signoff-5``), and its figures renew ``runs/signoff.csv``.

=================================  ===================  ===================
Figure                             ``signoff-5``        ``signoff-6``
=================================  ===================  ===================
Standard-cell power, TT, full      38.17 mW             32.62 mW
Clock power (sign-off's split)     12.21 mW             7.46 mW
SRAM power                         24.09 mW             24.09 mW
Quarter and idle load, cells       12.53 and 3.78 mW    10.50 and 2.93 mW
Cells placed, cell area            134,292, 18,289.1    127,599, 17,583.6
                                   um2                  um2
Utilization                        55.15%               53.55%
Setup, worst (func, SS)            +22.0 ps             +28.9 ps
Hold, worst (FF, both modes)       +2.9 ps              +1.8 ps
Hold at SS and TT                  +20.8 and +14.6 ps   +25.6 and +13.1 ps
Port skew, clk                     11.3 ps              12.9 ps
Clock slew at the pins, TT         26.5 ps              29.8 ps
Mean clk arrival, SS, TT, FF       251.6, 203.0,        236.2, 187.3,
                                   177.8 ps             161.6 ps
Worst slew, SS                     304.3 ps             253.1 ps
Static drop, VDD and VSS           1.05% and 1.16%      0.85% and 0.61%
Wire                               739,004 um           655,435 um
DRC markers, LVS, routing          0, clean, clean      0, clean, clean
=================================  ===================  ===================

The worst hold path at FF is now ``u_out.store_wdata[55]`` to
``u_out.u_ls0.u_macro/wd_in[55]`` at +1.76 ps, a third store path into the
same SRAM that the swap left alone since it was above the 1 ps margin.

The project's own checks passed on the same database (``make -k signoff``
ran them after the power workloads)::

    check_synth: 1_2_yosys.v: OK (synth-32's SHA-256)
    check_outline: die/frozen: 261.144 x 174.150 um, frozen outline 261.144 x 174.150 um
    check_vt: slvt_share: 2,872 of 127,599 logic cells are SLVT, 2.251%, limit 25%
    check_layers: all passed (signal and clock wires on M1 to M7, supply pins on M9 only)
    check_clock_tree: clk: 18,210 register and 9 SRAM clock pins, 2341 buffers, 0 inverters
      and 333 clock gates; insertion 275.1 ps, skew 45.0 ps (limits 350 and 80)
    check_power_ratio: idle 0.090 (limit 0.15), quarter 0.322 (limit 0.40)
    check_scan: SCAN SHIFT PASS: chain lengths 0:2602 1:2600 2:2602 3:2601 4:2602 5:2601 6:2602 7:59
    check_xstate: FOUR-STATE CHECK PASS

Release 1.1.1 read 287.8 ps of insertion and 40.9 ps of skew. The trunk one
size down and the smaller gate trees took 13 ps off the insertion, and the
skew grew by 4 ps, as the trials had shown at the tree stage (45.8 to 50.7
ps by estimate).

Targets
-------

Each figure is counted the same way for both releases: power from
sign-off's instance tables at TT with the locked workloads, the clock network
as the clock buffers, inverters and gates with their nets
(``scripts/power_classes.py``), hold buffers as the cells that the flow's
hold repairs inserted and that are still in the final netlist.

=====================================  =============  ====================  =====================  ======
Figure                                 Release 1.1.1  Release 1.2           Target                 Result
=====================================  =============  ====================  =====================  ======
Standard-cell power, TT, full load     38.17 mW       32.62 mW (-14.5%)     at most 34.35 mW       met
Clock network, full load               12.21 mW       7.46 mW (-38.9%)      20% less               met
Clock network, idle                    3.19 mW        2.35 mW (-26.3%)      20% less               met
Standard-cell power, quarter load      12.53 mW       10.50 mW (0.322)      no higher, ratio 0.40  met
Standard-cell power, idle              3.78 mW        2.93 mW (0.090)       no higher, ratio 0.15  met
Hold buffers in the final netlist      6,583          1,709                 at most 3,291          met
Standard-cell area                     18,289.1 um2   17,583.6 um2 (-3.9%)  at most 17,740 um2     met
Clock buffers and inverters (``clk``)  3,860          2,341                 figure only            figure
=====================================  =============  ====================  =====================  ======

Ratios are to full load. The clock network's figures are the sums of the trunk, the gates and their
copies, the buffers below the gates, the dummy loads and the configuration
clock's tree in ``breakdown-1`` and ``breakdown-2``. The hold buffers are
the cells named ``hold*`` by the flow's repairs (1,635 inserted at the tree
stage and 74 at global route, all ``HB4xp67``). The two ``HB2xp67`` of the
ECO stage are swapped repair buffers and are not counted. The clock tree of
``clk`` now has 2,341 buffers and no inverter (``make check_clock_tree``):
the 2,255 below the gates and the 86 of the trunk, as before, and none of
the 1,518 inverters and one buffer that the tree builder hung on the tree
as dummy loads.

Power, cells and area by class
------------------------------

Sign-off's instance power at TT (``signoff-6``, ``power-quarter-6``,
``power-idle-6``) split by ``scripts/power_classes.py`` into the classes of
``breakdown-1`` (run ``breakdown-2``; tables under ``build/breakdown-1.2``,
not committed). Every cell falls into one class, and the sums match
sign-off's totals.

==============================  =================  ===================  ===============  =============
Class                           Cells              Area um2             Full load mW     Idle mW
==============================  =================  ===================  ===============  =============
Clock trunk buffers             86 / 86            28.9 / 21.0          1.693 / 1.393    1.693 / 1.393
Clock gates and copies          333 / 333          87.4 / 87.4          0.430 / 0.439    0.250 / 0.258
Clock buffers below the gates   2,255 / 2,255      526.0 / 331.6        9.701 / 5.612    1.183 / 0.679
Dummy-load inverters            1,523 / 0          147.1 / 0            0.356 / 0        0.030 / 0
Configuration clock tree        13 / 13            3.0 / 1.9            0.031 / 0.018    0.031 / 0.018
Flip-flops                      18,269 / 18,269    6,665.3 / 6,663.1    10.932 / 10.685  0.452 / 0.452
Hold buffers                    6,583 / 1,709      479.9 / 174.4        0.241 / 0.036    0.009 / 0.001
Port buffers                    281 / 281          21.1 / 21.1          0.006 / 0.006    0.000 / 0.000
Scan-enable tree                1,170 / 1,170      126.5 / 126.5        0.003 / 0.003    0.003 / 0.003
Other repair buffers            3,529 / 3,233      341.5 / 294.3        2.637 / 2.372    0.008 / 0.007
Datapath ``u_xform``            74,753 / 74,753    7,353.2 / 7,353.1    10.817 / 10.738  0.088 / 0.088
Datapath ``u_quant``            10,998 / 10,998    1,130.9 / 1,130.9    1.116 / 1.110    0.014 / 0.014
Datapath, the other five units  14,499 / 14,499    1,378.4 / 1,378.4    0.206 / 0.207    0.017 / 0.016
All standard cells              134,292 / 127,599  18,289.1 / 17,583.6  38.168 / 32.618  3.777 / 2.929
==============================  =================  ===================  ===============  =============

Each pair is release 1.1.1 / release 1.2. At quarter load the clock network
went from 5.48 to 3.65 mW and all cells from 12.53 to 10.50 mW.

The buffers below the gates are the same 2,255 cells, now ``BUFx6f`` in
place of ``BUFx12``, and they carry most of the gain (4.09 mW at full load):
their internal power fell with the smaller cell while the wire they drive
stayed the same. The trunk gave 0.30 mW at every load and the dummy loads
0.36 mW of their own and the switching that they added to their drivers.
The flip-flops' clock pins spend what they did
(6.88 mW at full load), and their data part fell from 4.00 to 3.75 mW, as in
the scan-order trial (0.28 mW), since each output now drives a shorter scan
hop. The hold buffers went from 6,583 cells and 479.9 um2 to 1,709 cells and
174.4 um2, and the other repair buffers fell by 296 cells and 0.27 mW. The datapath is within
0.1 mW of release 1.1.1's: the datapath lever, sizing down after global
route, gave no power in ``trial-recover`` and was not used. Leakage is 0.23
mW in all at full load (0.30 mW before), so a higher threshold voltage has
little to give.

What each lever gained
----------------------

The levers were built together and cannot be told apart on the routed
block. Each one's share comes from the trials at the tree stage, each on its
own netlist against the same baseline (run record "Release 1.2 trials"):
the gate trees of ``BUFx6f`` 3.48 mW, the chains ordered by gate copy 0.64
mW (and the hold buffers from 6,019 to 2,364), no dummy loads 0.80 mW, the
trunk one size down 0.29 mW, and the hold cells in place of chains of
``BUFx2`` the rest of the hold buffers (1,639 against 2,364 at the tree
stage in ``trial-combined``). Together they came to 5.39 mW at global route
on estimated parasitics, and sign-off reads 5.55 mW on the routed block.

The block-files check on the whole run
--------------------------------------

``scripts/check_block_files.sh 1.2 -k signoff RECORD=--record`` ran the
whole of the above under ``strace`` (run ``block-files-2``):

::

    BLOCK FILES PASS: make BLOCK=1.2 -k signoff RECORD=--record named 4313 paths of its own
      build folders and none of the other block's

Sign-off's reads of the database, netlist, GDS and parasitics, the power
workloads and every own check went to ``build/flow-1.2``,
``build/signoff-1.2`` and ``build/checks-1.2``. The same check, with
``strace`` now stopping only at the traced calls, still fails on ``make
BLOCK=1.2 check_synth`` with ``WORK`` set to release 1.1.1's folder (7
paths). The whole run took 45 minutes under the trace (the sign-off run 28
minutes, the power workloads and the own checks 18).

Hand-off
--------

The first ``make BLOCK=1.2 handoff`` (``model-check-miss-1``) wrote every
view and failed its own check of the timing models: 498 misses at SS in each mode (225 at TT, 9 at
FF), all of them hold margins of an input behind the integration notes'
driver, by up to 0.36 ps, at 42 of the 73 inputs whose first cell is now the
kit's hold cell::

    residual  hold  res_data[21]  33  BUFx4_ASAP7_75t_R/13  135.655  135.434  -0.221
    model check func SS: FAIL (498 misses)

``HB4xp67``'s input capacitance ranges from 0.43 to 0.71 fF in the cell
views. The early view gave each input the pins' capacitance at the high end
(``pin_capacitance ... max``), while min analysis in the block reads the low
end, so the model's driver saw more load than the block's and the data
reached the model's pin later. Release 1.1.1's first cells were ``BUFx2``
(0.39 to 0.52 fF), where the early view's missing wire covered the
difference. ``flow/handoff/characterize.tcl`` now writes the early view's
capacitance with ``min`` (0.4254 fF at ``res_data[0]`` at SS, against 0.7138).

The second run (``handoff-8``, 12 minutes) wrote 47 views and read each one
back, and every model passed its check at every port of each mode and
corner: 80,064 arcs, each on the safe side, the closest by 0.163 ps (the hold
of ``cfg_wdata[10]`` at FF), the largest by 11.4 ps (a hold margin behind the
driver). The netlist read back with each corner's parasitics gives sign-off's
functional slack (setup +28.9 and hold +25.6 ps at SS, +1.8 ps of hold at
FF). ``make model_check_fault`` still fails the check on a latest-only model
taken as the early view, with 5,934 misses (``model-check-fault-3``). The
scan enable may change 38.0 ps after the last shift edge at the earliest
(FF) and must change 616.9 ps before the capture edge at the latest (SS).

Pictures
--------

.. image:: routed_1_2.png

The routed block after its ECO stage (``runs/routed_1_2.png``, the flow's
final picture). Against ``route-6`` the rows are less dense around the
gate trees, and the SRAMs and pins are where they were.

.. image:: routed_1_2_worst_path.png

The flow's view of its worst setup path in the final report
(``runs/routed_1_2_worst_path.png``).

What was not done, and weaknesses
---------------------------------

* Hold at FF is met by 1.8 ps, against 2.9 ps in release 1.1.1. The three
  paths at the bottom all end at SRAM data inputs behind a single buffer.
* The ECO stage's router could not confirm a change of four nets on this
  block: it went over the whole block and held 1,330 spacing markers. Its
  cause was not found. The stage now mends hold by swapping cells in place
  where it can, but a miss that needs a new buffer would still send it to
  that router.
* The release bars (``signoff run --release``) were not run on this
  database. The RTL and testbench are those of ``release-3``, so the mutant
  figures and the release bar that the design's own testbench misses by one
  are unchanged.
* The SRAMs' views are typical only, so every SRAM path and the SRAM power
  remain estimates, as in release 1.1.1.

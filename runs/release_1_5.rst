Release 1.5: spare cells and a metal-only ECO
=============================================

A production block carries spare cells and a revision that metal can set, so
that a late fix changes only metal and via masks and software can tell the
revisions apart. Release 1.4 had neither. Release 1.4.1 gives the grade an
ECO-ready base with the same function: spare clusters and revision cells in
the fill of release 1.4's signed-off block (``eco-14``), with no cell of it
moved. Release 1.5 is its first metal-only revision. It mends the listed open
item of the store enables: after a core reset the five memories whose enable
registers reset to 1 (``u_ls0`` to ``u_ls3`` and ``u_drs``) made one read at
the first edge at which the reset was no longer in effect, at power-up at an
address that nothing had set.

Sources and the older releases
------------------------------

The repository's RTL and tests became release 1.4.1's, and release 1.4.1's
changes are kept as ``eco/1_4_1.rtl.patch`` and ``eco/1_4_1.tests.patch``
beside release 1.3's. Each older release is a copy with the later patches
taken back, newest first: release 1.3's and 1.4's sources in
``build/base-1.4``, release 1.2's in ``build/base-1.2``. Release 1.3's
``files.synth`` is now synthesized from that copy, and its configuration,
like release 1.4's, reads the copy's design description and testbench.

Run ``synth-base-2`` synthesized release 1.4's copy into a scratch folder.
The netlist and the database made from it are release 1.4's byte for byte::

    9750b7a9e4d3...  synth-base-1.4/.../1_2_yosys.v
    9750b7a9e4d3...  flow-1.4/.../1_2_yosys.v          (as released)
    9c03976a3050...  synth-base-1.4/.../1_synth.odb
    9c03976a3050...  flow-1.4/.../1_synth.odb          (as released)

The grade's stage stamps are taken over the sources' paths inside the copy,
so the stamps of synthesis (and of release 1.2's synthesis, and of release
1.3's) came out unchanged, and no stage of release 1.2 or 1.4 ran again up to
the ECO stage. The grade's ECO stage ran again (``eco-17``), because its
inputs changed: the open-net check (below) feeds its list of nets to route
again and checks each routing round, and the shared routing step keeps a
rule that the start database already holds. It found no open net in
``route-8``, routed the same 84 nets, and wrote ``eco-14``'s database again
byte for byte (``6_1_fill.odb``, ``6_final.odb``, DEF and netlist; the SPEF
differs in its date line only).

``make equiv_eco`` (``equiv-eco-3``) proves release 1.3's RTL, now from the
copy, equal to release 1.2's with the core reset held (43,486 points) and
fails without the hold at the nine SRAM clock-gate enables, as before.

The open-net check
------------------

``flow/open_nets.py`` traces every signal net of a routed database through
the geometry of its wiring (the decoded paths, vias and patches) and of its
pins (the masters' pin shapes placed, and the block pins), joins shapes that
touch on one layer, and reports each net whose pins fall in more than one
piece, with the pins of each piece. It takes about 27 s and 0.6 GB on the
block. The make runs it on the grade's routed block before the ECO stage,
whose list of nets to route again it extends, and after every routing round
of each ECO stage (releases 1.3, 1.4, 1.4.1 and 1.5), where an open net stops
the stage.

The check does not find ``_002235_`` open in release 1.4's ``route-8``,
because it is not open there: both of its vias on ``_119677_/A`` and
``_225927_/A`` land on the pins, and a separate trace of ``route-8``'s GDS
reaches all five pins. The open was made by the ECO stage. Run
``open-nets-3`` ran ``eco-11``'s script (commit 9b74f0b) on ``route-8`` in a
scratch folder: its incremental global route took the whole wiring of
``_002235_``, the only one of 130,520 wired nets to lose it, although the
net's pins had not changed, so the stage's own list of changed nets did not
hold it, it was written unrouted, and sign-off's LVS found it in
``signoff-12``. The check finds exactly that net there::

    open_nets: ... 130520 judged, 1 open
    net _002235_: 5 pieces
      piece 1: _119677_/A (224.731 45.765)
      piece 2: _224186_/D (224.721 80.577)
      ...
    open_nets: FAIL 1 open nets, first _002235_

So the hazard is in every ECO stage built on the incremental global route: a
net that the router marks but whose pins do not change loses its wiring with
no error, and the stage's count of wired nets does not see it. The check
after each round now stops such a stage. The records of release 1.4 said that
the detailed router had left the net open; the comments of the grade's ECO
stage now give the cause found here.

=================  ==================================================  ==============  =====
Run                Database                                            Open nets       Time
=================  ==================================================  ==============  =====
``open-nets-1``    ``route-8`` (``base/6_final.odb``)                  0 of 130,520    30 s
``open-nets-2``    ``eco-14``                                          0 of 130,563    26 s
``open-nets-3``    ``eco-11``'s script replayed on ``route-8``         1 of 130,520    29 s
``open-nets-4``    ``eco-14`` with one M5 segment of ``net11784`` cut  1 of 130,563    27 s
=================  ==================================================  ==============  =====

``open-nets-4`` is ``flow/open_nets_fault.py``, which removes the longest
segment of a named net in memory and passes only if the check then reports
that net alone. What the check does not see: shorts to other nets, a GDS
that differs from the database, cut enclosures (any touching counts as
joined) and pieces of wiring that reach no pin. The branch paths that the
decoder handles were not exercised, since the router writes none here.

Hold at the macro pins, flow against sign-off
---------------------------------------------

The grade's ECO stage puts a hold cell before every SRAM input pin whose hold
slack, in the flow's timer, lies within 10 ps of a miss. That window came
from one path, and it placed 43 cells where sign-off needed one.
``scripts/macro_hold.py`` loads timing as the ECO stage does (its libraries,
stage settings, functional constraints with the shift enable free, and
propagated clocks), reads sign-off's SPEF of each corner, and compares the
hold slack of each of the 608 timed SRAM input pins with the worst of
sign-off's two modes (``timing/*/*/sta.tsv`` of ``signoff-16``), run
``macro-hold-1``:

======  ======  ===============================  ======================
Corner  Pins    Flow minus sign-off (ps)         Worst pin (both)
======  ======  ===============================  ======================
SS      608     0.000 (min, max and mean)        ``u_rb0/wd_in[5]`` +68.58
FF      608     0.000 (min, max and mean)        ``u_ls0/wd_in[56]`` +9.18
======  ======  ===============================  ======================

On the same parasitics the two timers agree to 0.001 ps at every pin, with
one corner loaded or both. The window needed against sign-off's timing is
therefore 1 ps, the resolution of the tables and the margin that the stage's
own hold repair keeps. It would have caught one pin on ``route-8``'s start
view, ``u_ls2/ce_in`` at -2.09 ps, the one that sign-off needed. What had
moved that pin between the stage and sign-off was the parasitics: the stage
timed it on ``route-8``'s wiring, and the net was then routed again.
Release 1.4's stage keeps its 10 ps window, since it is release 1.4's recipe
and ``eco-17`` must give ``eco-14`` again; releases 1.4.1 and 1.5 repair no
hold. A later ECO stage that repairs hold at the macro pins takes the 1 ps
window, and must time the nets that it edits on their new wiring. Not
measured: TT (the flow has no typical corner), and the effect of a hold cell
on its sibling pins, which moved ``u_ls3/wd_in[13]`` by up to 6.9 ps at FF.

Release 1.4.1: the ECO-ready base
---------------------------------

The RTL gives ID's bits 7:0 from ``rqt_revision``: for each bit a tie-high
and a tie-low cell, kept through synthesis, with only the selected one
connected. Release 1.4.1's synthesis (``synth-141-1``, in
``build/eco-1.4.1/synth``) keeps all sixteen, with their RTL names. Run
``equiv-141-1`` proves the RTL equal to release 1.4's (43,496 of 43,496
points, every register paired), and its fault run, which reads 0x03 as the
version, fails at ``u_seq.u_regs.read_value[1]`` alone.

``flow/eco_1_4_1.tcl`` works on ``eco-14``'s final database. Release 1.4's
synthesis had folded ID into the read data's logic, so the stage also adds
the read path: each of the low eight bits of ``port_rdata`` takes its
version bit when an access to ID is performed and its old D otherwise, with
two AND4 gates on the address flip-flops' QN, an inverter for the
synchronized request, an AND4 for the select, an inverter and eight AO22.
The revision pairs stand beside the eight flip-flops. The spare clusters
stand on a checkerboard of 26 um pitch, and clusters were added where a cell
was still more than 27 um away, 46 in all. Each new cell takes the nearest
run of LVT fill at least as wide as itself, and the rest of the run is filled
again: 627 cells added, 830 fill cells removed and 912 put back.

The first placements left the router shorts at the spares:

===========  =====================================================  ==============================
Run          Rule for a new cell's place                            Routing
===========  =====================================================  ==============================
``eco-16a``  no held M1 or V1 over the cell                         stopped after 11 passes: 6 M2
                                                                    shorts and 1 M3 spacing left
``eco-16b``  and held M2 over at most a fifth of the cell           6 M2 shorts after 6 passes,
                                                                    each between a spare tie net and
                                                                    a held net, one at a spare
                                                                    flip-flop's own M2 pin
``eco-16``   and a clear M2 track over each signal pin, and the     0 markers after 10 passes; 8
             cell's own M2 clear of held M2                         held-wiring spots found, blocked
                                                                    and clear in round 2
===========  =====================================================  ==============================

The scan flip-flop has M2 inside (its D, SI and SE pins), which a held M2
wire over it shorts to, and each pin needs a track on which a via can land.
In ``eco-16`` 131 nets were routed again (92 tie nets, the 8 version bits,
the ID path's nets and the nets that lost a load to it), the open-net check
found nothing after either round, and every other net's wiring was held. The
routed database is read from DEF, which keeps neither dont_touch nor the
supply pins of cells that the database's missing connection rules did not
reach, so ``flow/eco_keep.tcl`` connects those pins and sets dont_touch
again before the final report. The first sign-off attempt found the 2,384
supply pins unconnected (``grid``) before that step was added. The stage took
1 hour 14 minutes in all, the routing rounds 17 and 20 minutes on 8 threads
at 12.9 GB.

``make check_spares`` (``scripts/check_spares.py``) finds 46 clusters of
13 cells, each dont_touch with its inputs on its own tie cells, and the
farthest standard cell 24.98 um from a cluster. With cluster 20 left out it
fails with 1,900 cells beyond 30 um.

Release 1.5's change, wired on release 1.4.1
--------------------------------------------

Before release 1.4.1 was signed off, release 1.5's change was wired on its
database and timed in the flow's timer (``eco-19``, ``flow/eco_1_5.tcl``
and ``flow/eco_1_5_timing.tcl``). The change enters at the five store clock
gates' enables, not at the enable registers, so the ``read_issue`` path of
``u_ls0`` and ``u_ls1`` is not touched. Each gate is a NOR2 of ~ce and rst,
and its rst input moves to ``store_rst = ~(~rst & ~rst_last)``: the spare
flip-flop ``spare_13_dff_0`` becomes ``rst_last`` (17.1 um from the reset
synchronizer, on its clock net and scan enable, and behind it on its chain),
and for each group of gates a spare inverter and NAND2 of one cluster
(``spare_41`` for ``u_ls0``, ``u_ls1`` and ``u_drs``; ``spare_10`` for
``u_ls2`` and ``u_ls3``) take the group's own reset net, which is routed
again anyway. A first trial (``eco-19a``) took ~rst from the nearest net of
the reset tree instead; routing that whole net again left a short at one of
its pins against the spot blocked in round 1. In ``eco-19`` 15 nets were
routed, with no marker and no open net after round 1:

==========================================  ===============  ==============
Path (flow's timer, flow extraction)        Setup, SS (ps)   Hold, FF (ps)
==========================================  ===============  ==============
reset synchronizer to ``rst_last``          +442.8           +151.9
from ``rst_last``                           +310.2           +68.6
``u_ls0`` to ``u_ls3``, ``u_drs`` enables   +261.6 or more   +88.2 or more
whole block                                 +7.9             +7.8
==========================================  ===============  ==============

No rewired path comes near a miss, so release 1.4.1 needed no spares beside
the ``read_issue`` registers.

Against release 1.4.1's database the trial changes the wiring of those 15
nets, and of the flip-flop's tie net, which loses it, on M2 to M7 and the
vias V1 to V6: twelve masks, where M1, M8, M9, V7 and V8 keep every shape.
The long nets (``rst_last`` to both groups, about 100 um each way) reach M6
and M7 (one M7 segment, two V6 vias), as the record said at the time; the
trial's database was not kept, so which net held the M7 segment was not
read again (in ``eco-20`` it is ID bit 0's).

Release 1.4.1 signed off
------------------------

``signoff-20`` (``make BLOCK=1.4.1 RECORD=--record signoff_run``, the
grade's limits) and ``signoff-21`` (``make signoff_1000``, the 1.0 GHz
limits and constraints) both end in SIGNOFF PASS with nothing pending::

    PASS  frozen       3 of 3 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 1552 s
    SIGNOFF PASS rqt_lane_1_4_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqt_lane_1_4_1_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ===============  ==============
Figure                          ``signoff-16``  ``signoff-20``   ``signoff-21``
                                (release 1.4)   (release 1.4.1)  (1.0 GHz)
==============================  ==============  ===============  ==============
Setup, func, SS (ps)            +7.9            +7.9             +132.9
Hold, FF (ps)                   +7.8            +7.8             +7.8
Power, TT, full load (mW)       64.66           64.66            56.77
Standard cells (mW)             37.26           37.27
Cell area (um2)                 17,790          17,853           17,853
IR drop                         1.27%           1.27%            1.12%
Cells added / removed / moved                   619 / 0 / 0
Nets routed again                               131
==============================  ==============  ===============  ==============

Sign-off's ``frozen`` counts 619 cells added where the ECO stage counts 627
(598 spares, 16 revision cells, 13 gates). The eight revision cells that
drive nothing make the difference: sign-off's count leaves out a cell with
no signal connection, as the trial sign-off of release 1.5 below shows.
The own checks on the same database all pass: insertion 274.9 ps and skew
42.7 ps at SS, SLVT 3.43%, the outline, layers and supply pins, the power
ratios 0.320 and 0.087 with 37.27 mW of standard cells at full load
(``power-quarter-20``, ``power-idle-20``), the four-state check on the RTL
and on the final netlist, the second testbench on the final netlist at
875 ps (``probes-netlist-4``, 13 runs), and ``make check_spares``. ``make
check_scan`` traced 18,271 flip-flops on the eight chains, as in release 1.4,
with the 46 unused spare flip-flops on no chain, and shifted through every
chain. With the synchronizer's flip-flop taken off its chain in a copy of
the netlist (``scan-exempt-fault-1``) it fails::

    Unused spare flip-flops, on no chain: 46
    SCAN SHIFT FAIL: 1 flip-flops are on no chain, for example ['\\u_seq.u_rst_core.rst$_DFF_P_']

Release 1.5's RTL and tests
---------------------------

Release 1.5's RTL (``store_rst = rst | rst_last``, with ``rst_last`` a
register of the core reset beside its synchronizer, at the five stores'
wrappers, and ID 0x52515402) and its tests were first written and run on
copies of release 1.4.1's commit; the runs of this section are from those
copies. They are now the repository's, with release 1.4.1's RTL and tests
kept as the copy that ``make base_copy_1_4_1`` writes (equal file for file
to release 1.4.1's commit in ``rtl``, ``tb``, the four-state script and both
design descriptions; its synthesis stamp did not change, so
``make BLOCK=1.4.1 eco_synth_1_4_1`` ran nothing and its netlist and
database are the released ones).

The four-state check and the second testbench gain a rule: at the first
``clk`` edge at which the core reset is no longer in effect, the third
after ``rst_n`` rises, no macro sees a clock edge with ``ce_in`` high or
unknown. It is judged after power-up, after a core reset alone (in
mid-traffic in ``+test=core_reset``) and after both resets together, from
the ports only, so that it runs on RTL and netlists alike, and an edge that
cannot be judged fails.

================================================  ======================  =========================
Input                                             Four-state check        Second testbench
================================================  ======================  =========================
release 1.4.1's RTL (``sram-release-miss-1``)     FAIL, 15: the five      13 of 13 runs fail, on the
                                                  stores in each case     new rule alone
release 1.4's final netlist at 875 ps             FAIL, 15                13 of 13 runs fail, on the
(``sram-release-miss-2``)                                                 new rule alone
release 1.5's RTL (``sram-release-pass-1``)       PASS                    13 of 13 pass
================================================  ======================  =========================

In the second testbench each of the five stores broke the rule at every
judged edge (13 after power-up, 112 after a core reset, 46 after both) and
the four other memories at none. The design's testbench already reads ID
against one constant; with release 1.5's RTL it fails ("returned
0x52515402, expected 0x52515401") until release 1.5's test patch changes
that constant.

``scripts/equiv_revision.py --store-reset`` proves release 1.5's RTL equal
to release 1.4.1's with the core reset held released, ``rst_last`` held
with it, and the version bits cut on both sides into one shared input
(``equiv-15-1``: 43,517 of 43,517 points, every register paired). Without the
hold it fails at exactly the five store clock-gate enables, with
``rst_last`` the one unpaired register (``equiv-15-2``)::

    Unproven points are exactly the ENA inputs of the 5 store clock gates: u_out.u_ls0, u_out.u_ls1, u_out.u_ls2, u_out.u_ls3, u_merge.u_drs
    EQUIV FAIL: 5 of 43518 points unproven, the store clock-gate enables

Copies with a wrong change fail one of the two: ``store_rst`` on a sixth
memory or on the sequencer, or a changed bit 8 of ID. Not covered by the
proof: ``store_rst = rst_last`` alone passes both, which the reset-window
rule of the tests must catch, and with the bits set aside nothing in the
proof checks the value 0x02.

Memory
------

The runs of this session were planned to one sign-off run at a time beside
at most one ECO stage or the netlist simulations: ``signoff-20`` beside
release 1.5's ECO trial and release 1.3's ECO stage, ``signoff-21`` beside
the two power runs and the own checks, then the hand-off. A logger sampled
the machine every 30 s. The most in use was 39.1 GB of 47 (20:41, the
sign-off run's Python process at 13.3 GB and two ECO stages at 10.3 and
9.7 GB), and no run was stopped.

Release 1.4.1's hand-off
------------------------

``make BLOCK=1.4.1 handoff`` first stopped in its scan-enable timing at SS
and FF: the 46 unused spare flip-flops' SE pins are tied low and have no
path from ``scan_en`` (``handoff-13``). ``flow/handoff/scan_enable.tcl``
now leaves out a spare flip-flop whose QN is on no net, read from the
database, since OpenSTA gives a null net object there (``handoff-14`` still
counted them). ``handoff-15`` wrote 48 views, each read back, with every
timing model bounding the block at every mode and corner::

    scan_enable SS: 18595 pins (18271 scan flip-flops, 324 clock gates; 46 unused spare flip-flops left out), arrival 273.3 to 766.0 ps
    spares 8 drives version bit, 8 unconnected, 506 unused, 92 used, each found in rqt_lane.v
    handoff: 48 views in .../handoff-1.4.1, each read back

The new view ``rqt_lane.spares.tsv`` lists the 614 spare and revision
cells with master, place and state. It calls the 92 tie cells used, since
their outputs hold the spares' inputs.

A trial sign-off of release 1.5
-------------------------------

Release 1.5's configuration (the grade's limits, ``[frozen]`` with
``base_layers``, ``pins``, ``outline`` and the layers M8, M9, V7 and V8
against ``eco-16``, and goals of no cell changed) was run once on ``eco-19``
with release 1.5's RTL and tests from a copy of this commit (``signoff-22t``,
no lock to compare there). It is not a sign-off of record. 26 checks pass,
among them ``frozen`` (7 of 7: the same cells in the same places, fill
included, and M8, M9, V7 and V8 unchanged), equivalence with release 1.5's
synthesis, gate-level simulation, the testbench with the new rule, routing,
DRC, LVS and timing (+7.9 ps setup, +7.8 ps hold). Two fail::

    fail slew/func/SS: 4 pins over; worst spare_41_nand2_0/B 0.4649 ns (at most 0.32), spare_10_nand2_0/B 0.4359 ns (at most 0.32)
    fail cells_added/max: 2 (at most 0)
    fail cells_removed/max: 2 (at most 0)
    fail nets_rerouted/max: 16 (at most 15)

The spare flip-flop's QN drives both NAND2 gates about 100 um away on one
net, too slow an edge for an SDFHx1, so ``rst_last`` needs a spare buffer
towards each group. Sign-off counts the two revision pairs that change as two
cells removed and two added, since a tie cell that drives nothing is left out
of its count; and it counts the tie net whose wiring the ECO removed as a
sixteenth rerouted net. Both are for release 1.5's next run.

Release 1.5's ECO
-----------------

``eco-20`` (``make eco_1_5``) mends both points of the trial. The spare
flip-flop's QN now drives a short net to its follower on the chain and to
the two spare buffers of its own cluster (``spare_13_buf_0`` and ``_1``,
3.6 and 4.4 um away), and each buffer drives one group's NAND2 over its own
net (``u_seq.rst_last_n_top`` and ``_bottom``). The stage counts every net
whose wiring it changes as rerouted, the tie net whose wiring it removes
included, as sign-off does: 19 nets, 18 of them routed with no marker and
no open net after round 1. In the flow's timer (``make eco_1_5_timing``,
flow extraction)::

    spare_41_nand2_0/B ^ 183.93:190.00 v 160.38:166.21      (slew at SS, ps)
    spare_10_nand2_0/B ^ 157.02:162.90 v 138.33:143.97
    gate enable u_out.u_ls2 slow max: slack 269.038574 ps   (the least of the five)
    gate enable u_out.u_ls3 fast min: slack 88.192787 ps

==========================================  ===============  ==============
Path (flow's timer, flow extraction)        Setup, SS (ps)   Hold, FF (ps)
==========================================  ===============  ==============
reset synchronizer to ``rst_last``          +442.3           +152.2
from ``rst_last`` (hold: to its follower's  +380.7           +26.0
SI, shift)
``u_ls0`` to ``u_ls3``, ``u_drs`` enables   +269.0 or more   +88.2 or more
whole block                                 +7.9             +7.8
==========================================  ===============  ==============

The hold from ``rst_last`` to the next flip-flop on the chain fell from
+68.6 to +26.0 ps, since that net is now a few microns long.

``scripts/check_metal_only.py`` (``make check_metal_only``) compares the
ECO's database with release 1.4.1's: every instance, fill included, by name,
master, place and orientation, and the wiring of every signal and supply
net. On ``eco-20`` (``metal-only-1``)::

    PASS cells_added: 0
    PASS cells_removed: 0
    PASS cells_resized: 0
    PASS cells_moved: 0
    PASS nets_rerouted: 19 nets, 0 of them not the ECO's
    PASS listed_nets_routed: 18 of 18 listed nets have wiring
    PASS supply_wiring: 0 supply nets changed
    masks changed: 13 (M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)

Run on release 1.4.1's ECO against release 1.4's block (``make
check_metal_only_fault``, ``metal-only-fault-1``) it fails, with 1,192
cells added and 483 removed (the spares, revision cells and gates, and the
fill cells that make room for them).

Masks, by layer, with shapes removed and added (a via counts on its bottom
metal, its cut and its top metal):

=======  ========  ======  =====================================================
Layer    Removed   Added   Why it changes
=======  ========  ======  =====================================================
M1       65        70      only the bottom enclosures of the V1 vias below
V1       65        70      pin access of the rewired pins (spares, the five
                           NOR2 gates, the revision cells, the chain follower)
M2       499       1007    the 19 nets' wiring: the reset groups' nets, the new
V2       244       548     nets of ``rst_last`` and ``store_rst``, the spare
M3       557       1152    tie nets that lost an input, the flip-flop's clock
V3       106       203     and scan-enable nets, ID bits 0 and 1
M4       183       356
V4       14        34
M5       26        104
V5       3         35
M6       5         56      ``rst_last``'s two long nets (about 100 um each) and
V6       0         2       the clock leaf net
M7       0         3
=======  ========  ======  =====================================================

M8, M9, V7 and V8 keep every shape, and so does the supply wiring on every
layer. This record first said that capping the ECO's routing at M5 would
keep M6, M7, V5 and V6 as well. That was wrong: the removed shapes on M6 and
V5 are ID bit 0's old wiring, which goes whenever that net is routed again,
so only M7 and V6 could keep every shape (the new M7 segment and both V6
vias are bit 0's new wiring). ``eco-21`` routes the ECO on M6 and below
(section "Release 1.5's ECO held to M6").

.. image:: eco_1_5.png

The picture (``scripts/eco_picture.py`` on ``eco-20``, drawn again on
``eco-21``, whose routes differ little) shows the whole die
with the cells that the change uses in red (the spare flip-flop and its two
buffers in the middle, the inverter and NAND2 of ``spare_41`` at the top
right and of ``spare_10`` at the right below the middle, and the two
revision pairs below and left of those) and the 18 routed nets in green.

Release 1.5's ECO held to M6
----------------------------

``eco-21`` (``make eco_1_5``) makes the same change as ``eco-20`` with its
routing held to M2 to M6: the edit step sets the global router's signal and
clock layers to end at M6 before its incremental route, so the changed
nets' guides lie on M6 or below, and ``flow/eco_route_top.tcl`` runs the
shared routing step with M6 as its top routing layer, which the detailed
router follows. The shared step itself is unchanged, so the ECO stages of
releases 1.3, 1.4 and 1.4.1 do not run again. The same 18 nets are routed,
with no marker and no open net after round 1 (24 minutes), and the final
netlist is ``eco-20``'s byte for byte (sha256 ``874b9ffe7590...``). In the
flow's timer (``make eco_1_5_timing``, ``eco-timing-21``):

==========================================  ===============  ==============
Path (flow's timer, flow extraction)        Setup, SS (ps)   Hold, FF (ps)
==========================================  ===============  ==============
reset synchronizer to ``rst_last``          +441.7           +152.4
from ``rst_last`` (hold: to its follower's  +379.3           +28.0
SI, shift)
``u_ls0`` to ``u_ls3``, ``u_drs`` enables   +269.2 or more   +88.2 or more
whole block                                 +7.9             +7.8
==========================================  ===============  ==============

The worst slew on ``rst_last``'s nets is 190.1 ps at SS (at
``spare_41_nand2_0/B``), as in ``eco-20``.

``make check_metal_only`` now also takes the highest metal whose mask may
change (``--top-layer M6``). On ``eco-21`` (``metal-only-2``)::

    PASS cells_added: 0
    PASS cells_removed: 0
    PASS cells_resized: 0
    PASS cells_moved: 0
    PASS nets_rerouted: 19 nets, 0 of them not the ECO's
    PASS listed_nets_routed: 18 of 18 listed nets have wiring
    PASS supply_wiring: 0 supply nets changed
    masks changed: 11 (M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6)
    PASS masks_top_layer: 0 masks above M6 changed

The same check fails on ``eco-20`` with M6 as the top layer
(``metal-only-top-fault-1``: ``FAIL masks_top_layer: 2 masks above M6
changed (V6 M7)``), and ``make check_metal_only_fault`` now also runs it on
``eco-21`` with M5 as the top layer, where it fails on V5 and M6, ID bit 0's
old wiring (``metal-only-fault-2``; release 1.4.1's ECO still fails with
1,192 cells added).

=======  ========  ======  =====================================================
Layer    Removed   Added   Why it changes
=======  ========  ======  =====================================================
M1       63        68      only the bottom enclosures of the V1 vias below
V1       63        68      pin access of the rewired pins
M2       492       1008    the 19 nets' wiring
V2       239       550
M3       551       1144
V3       106       194
M4       183       353
V4       14        40
M5       26        116
V5       3         37      ID bit 0's old wiring (3 vias and 5 M6 shapes
M6       5         56      removed); ``rst_last``'s two long nets, the clock
                           leaf net and bit 0's new wiring
=======  ========  ======  =====================================================

Eleven masks change, two fewer than in ``eco-20``: M7 and V6 keep every
shape, with M8, M9, V7, V8 and every supply shape. Sign-off's ``frozen``
now holds V6 and M7 unchanged as well as V7, M8, V8 and M9. Routing on M5
and below would not save more: ID bit 0's old wiring on M6 and V5 is
removed whenever that net is routed again.

Release 1.5 signed off
----------------------

``signoff-24`` (``make RECORD=--record signoff``, on ``eco-20``) and
``signoff-26`` (``make RECORD=--record signoff_run``, on ``eco-21``, with
``[frozen]`` now also holding V6 and M7) have the grade's limits and
``[frozen]`` against ``eco-16``. Both end in SIGNOFF OPEN: 28 checks pass
and the goals are open under two ``tool:`` rows of ``signoff/pending``.
From ``signoff-26``::

    PASS  frozen       9 of 9 items passed, 409 s
    PASS  electrical   13 of 13 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 1007 s
    OPEN  goals        12 of 14 items passed, 0 s
            fail cells_added/max: 2 (at most 0) [open: tool: ...]
            fail cells_removed/max: 2 (at most 0) [open: tool: ...]
    SIGNOFF OPEN rqt_lane_1_5 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` finds the same cells in the same places, fill included, the same
pins and outline, and V6, M7, V7, M8, V8 and M9 unchanged, while the goals'
count, taken in the same run, has 2 cells added and 2 removed. The four are
the revision cells of bits 0 and 1: each changes only whether its output is
connected. Sign-off's count leaves out a cell with no signal connection, so
a tie cell that starts to drive a bit counts as added and one that stops as
removed; release 1.4.1's 619 against the 627 cells that its ECO placed (the
eight revision cells that drive nothing) is the same count. That is a count
of the sign-off command that a revision made this way cannot meet, so the
item is open under a ``tool:`` row, and ``scripts/check_metal_only.py``
stands in (``metal-only-2``: 0 added, removed, resized, moved). The rows
were tried again on ``eco-20`` with ``signoff run --only frozen,goals``
(``goals-retry-1``): the same 2 and 2. They were tried once more on
``eco-21`` with the same sign-off version, 1.6d (``goals-retry-2``, the
same command, 5 minutes): ``frozen`` 9 of 9 pass, and the goals count 2
cells added and 2 removed again; the run's other goals read figures that a
run of ``--only frozen,goals`` does not measure, so they stop with an error
there, as in ``goals-retry-1``. Giving every revision cell that
drives nothing a net of its own in release 1.4.1 would let sign-off count 0,
and would mean a new release 1.4.1; it was not done. ``nets_rerouted`` is
19, as the ECO counts.

==============================  ==============  ===============  ===============  ===============  ==============
Figure                          ``signoff-16``  ``signoff-20``   ``signoff-24``   ``signoff-26``   ``signoff-27``
                                (release 1.4)   (release 1.4.1)  (1.5, eco-20)    (1.5, eco-21)    (1.0 GHz)
==============================  ==============  ===============  ===============  ===============  ==============
Setup, func, SS (ps)            +7.9            +7.9             +7.9             +7.9             +132.9
Hold, FF (ps)                   +7.8            +7.8             +7.8             +7.8             +7.8
Worst slew, SS (ps)                                              261.9            261.9
Power, TT, full load (mW)       64.66           64.66            64.66            64.66            56.77
Standard cells (mW)             37.26           37.27            37.27            37.27
Cell area (um2)                 17,790          17,853           17,853           17,853           17,853
IR drop                         1.27%           1.27%            1.27%            1.27%            1.12%
Clock insertion / skew (ps)     274.9 / 42.7    274.9 / 42.7     275.0 / 42.7     275.0 / 42.7
Cells added / removed / moved,                  619 / 0 / 0      2 / 2 / 0        2 / 2 / 0
sign-off's count
Cells added / removed / moved,                                   0 / 0 / 0        0 / 0 / 0
own check                                                        (metal-only-1)   (metal-only-2)
Nets routed again                               131              19               19
Masks changed                                                    13               11
==============================  ==============  ===============  ===============  ===============  ==============

``signoff-25`` (on ``eco-20``) and ``signoff-27`` (on ``eco-21``), both
``make RECORD=--record signoff_1000`` with the 1.0 GHz limits and
constraints and no ``[frozen]``, end in SIGNOFF PASS with nothing pending,
28 checks. Each run wrote its figures to ``runs/signoff.csv``; the rows
there now are ``signoff-26``'s and ``signoff-27``'s.

Own checks on ``eco-20`` (``own-checks-15``, part of ``make signoff``) and
on ``eco-21`` (``own-checks-16``, ``make -k RECORD=--record power_quarter
power_idle own_checks`` after ``signoff-26``) give the same figures: clock
insertion 275.0 ps and skew 42.7 ps at SS (274.9 ps in release 1.4.1: the
spare flip-flop is a new sink on its leaf net), SLVT 3.43%, outline, layers
M1 to M7 with no signal above, power ratios 0.320 and 0.087 with 37.27 mW
of standard cells (``power-quarter-26``, ``power-idle-26``; ``-24`` on
``eco-20``), the scan shift through all eight chains with ``rst_last`` on
chain 4, one flip-flop longer than in release 1.4.1 (2,603), and the 45
unused spare flip-flops exempt::

    Unused spare flip-flops, on no chain: 45
    SCAN SHIFT PASS: chain lengths 0:2601 1:2602 2:2602 3:2601 4:2603 5:2604 6:2600 7:59

The four-state check passes on the RTL and on the final netlist with the
reset rule. The second testbench passes on the final netlist at 875 ps, on
``eco-20``'s (``probes-netlist-5``, 13 runs, 27 minutes to build and 14 to
run) and again on ``eco-21``'s, the same file byte for byte
(``probes-netlist-6``, part of ``own-checks-16``, 34 minutes to build
beside the hand-off). At the first edge after each reset every macro was
judged and none was clocked with its enable high or unknown (from
``probes_netlist/release.txt``, each store 13 times after power-up, 112
after a core reset and 46 after both)::

    XCHECK SRAM first edge after the core reset, core reset: resets 1, first edges judged 9, macro clocked at 0, not judged 0, ce_in high or unknown at: none
    XCHECK SRAM RELEASE PASS
    SECOND BENCH PASS: 13 runs

``make check_spares`` passes with the seven used spares listed and every
unused spare still tied (``Clusters: 46, spare cells: 598, used: 7``), and
``make check_metal_only`` as in ``metal-only-2``.

Release 1.3's configuration on this commit
------------------------------------------

``make BLOCK=1.3 signoff`` (``signoff-23``) ran no stage of release 1.2 or
of release 1.3's ECO (their stamps unchanged; the copies were written again
with release 1.5's patches taken back) and ends in SIGNOFF PASS, 30 checks,
with release 1.3's figures (setup +28.9 ps, hold +1.6 ps, 56.71 mW); its
power runs (ratios 0.322 and 0.090) and own checks pass, the second
testbench on its final netlist at 1.0 ns among them. Its own checks read a
copy of release 1.3's sources that was written while this commit's
specification had changed and release 1.5's patch had not yet been written
again: ``patch --batch`` then applied release 1.4.1's specification hunk
forward instead of taking it back ("Unreversed patch detected! Ignoring
-R.") and ``scripts/eco_copy.py`` passed. The copy's RTL and tests were
those of release 1.3, file for file, so no result changed, but the copy was
wrong. ``scripts/eco_copy.py`` now fails on that message and runs
``patch`` with no fuzz (``eco-copy-fault-1``: a patch listed twice fails),
and the three copies made from this commit equal their releases' RTL and
tests (release 1.4.1's also its specification and interface
specification, against its commit).

Release 1.5's hand-off
----------------------

``make HANDOFF_JOBS=6 handoff`` on ``eco-20`` (``handoff-16``, 20 minutes
beside the release run and the netlist simulation) and ``make
HANDOFF_JOBS=4 handoff`` on ``eco-21`` (``handoff-17``, 47 minutes beside
the netlist simulation of the own checks) each wrote 48 views into
``build/handoff-1.5`` and read each back, and every timing model bounds the
block in both modes at SS, TT and FF. Each timing view is characterized in a
session of its own with one corner loaded. The scan-enable timing counts
one scan flip-flop more than release 1.4.1 and one unused spare fewer, and
the spares' view marks the seven spares that the change uses, with the tie
cell of the used flip-flop now unused. From ``handoff-17``::

    scan_enable SS: 18596 pins (18272 scan flip-flops, 324 clock gates; 45 unused spare flip-flops left out), arrival 273.3 to 766.0 ps
    func SS setup 7.9 ps, hold 23.9 ps
    model check func SS: PASS      (and func TT, func FF, shift SS, shift TT, shift FF)
    spares 8 drives version bit, 8 unconnected, 500 unused, 98 used, each found in rqt_lane.v
    handoff: 48 views in .../handoff-1.5, each read back

Release bars
------------

``signoff run signoff/rqt_lane_1_5.toml --release`` on ``eco-20``
(``release-7``, 35 minutes) and on ``eco-21`` (``release-8``, 35 minutes,
beside the power runs and own checks) end alike, in SIGNOFF FAIL on two
checks. From ``release-8``::

    FAIL  mutants      1 of 2 items passed, 2061 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  goals        12 of 14 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rqt_lane_1_5 (not signed off): 28 passed; failed: mutants, goals; not applicable: antenna, rebuilt, levels, faults

The general mutant bar misses by one, as in every release, with the draw
and the five survivors of ``release-6`` (10, 12, 13, 16 and 18; the second
testbench catches two of them, 18 and 12, which is not counted at a
release). The goals fail on the two items that the ``tool:`` rows hold open
in an ordinary run, since a pending row does not stand at a release. The 28
other checks pass, among them ``frozen``, ``coverage``, ``drc`` and
``record``.

Release 1.4.1's release bars (``signoff run signoff/rqt_lane_1_4_1.toml
--release``, ``release-141-1``, 36 minutes, run alone after release 1.5's
runs, on its copy of the sources from ``make BLOCK=1.4.1
base_copy_1_4_1``) end in SIGNOFF FAIL on the general mutant bar alone::

    FAIL  mutants      1 of 2 items passed, 2147 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rqt_lane_1_4_1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The survivors are those of ``release-6`` (10, 12, 13, 16 and 18), as
listed.

Memory, the session of ``eco-20``
---------------------------------

A logger sampled the machine every 30 s (``free -m``). Release 1.3's
sign-off ran beside release 1.5's ECO stage, then release 1.5's sign-off
beside release 1.3's power runs and own checks, then the 1.0 GHz run beside
release 1.5's power runs and own checks. The most in use was 44.7 GB of 47
at 01:28, when the release run, the hand-off at six sessions and the
second testbench's netlist simulation ran together; no run was stopped, but
that was closer than planned: beside a sign-off run the hand-off should run
at four sessions.

Disk and memory, the session of ``eco-21``
------------------------------------------

The CI run of the commit that ended the session of ``eco-20`` failed in
its early check: OpenROAD stopped writing the early run's DEF ("close for
final.def failed: basic_ios::clear: iostream error") and sign-off could not
make its timing folders. The disk that holds the build folders had 2.2 GB
free. Older results were removed from the build folder (sign-off runs of
releases 1.2 and earlier, earlier release runs and scratch trials; 47 GB
free after), and ``.ci/run`` now stops first, with a message, when the disk
that holds ``build/`` has less than 6 GB free (shown failing with the limit
set above the free space). CI then passed on clean clones with an empty
HOME of that commit (``ci-cbc1ea6``, 35 minutes), of the commit that
configures ``signoff-26`` (``ci-75672b4``) and of the commit that records
it (``ci-0b9ed6b``, 43 minutes).

A logger sampled the machine every 30 s (``free -m``). ``signoff-26``
alone peaked at 33.6 GB. ``signoff-27`` ran beside the power runs and own
checks, and ``release-8`` beside the second start of those; the hand-off
ran at four sessions beside the netlist simulation of the own checks.
Two makes of release 1.5 were started together (``signoff_1000`` and the
power runs with the own checks): both wrote release 1.4's copy, and one of
them stopped with a file missing (``FileNotFoundError:
'test_rqt_model.py'``): its power runs did not run, and the own checks
that ``make -k`` still ran read ``eco-20``'s power runs. None of that is
recorded; the power runs and own checks were run again after the 1.0 GHz
run had ended (``power-quarter-26``, ``power-idle-26``,
``own-checks-16``). The README says to run one make at a time in a
checkout, as before.


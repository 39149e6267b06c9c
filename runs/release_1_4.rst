Release 1.4: the 1.143 GHz grade
================================

Release 1.4 builds release 1.3's RTL again at an 875 ps clock (1.143 GHz) in
release 1.3's outline, so that fourteen lanes carry the load of sixteen. The
grade has its own limits (``signoff/rqt_lane_1143.limits.toml``), constraints
(``constraints/rqt_lane_1143.func.sdc``: the clock at 875 ps and the reset
bound at one cycle, everything else as at 1.0 GHz), design description
(``design_1143.json``), flow settings (``flow/config_1_4.mk``) and build
folders (``build/flow-1.4`` and so on).

Release 1.3's sources in the mainline
-------------------------------------

The repository's RTL and tests are now release 1.3's: ``eco/tests.patch`` and
``eco/rtl.patch`` were applied to the tree, and the sign-off lock's copy of
the design's testbench equals the result. Releases 1.2 and 1.1.1 are built
from a copy with the patches taken back (``make base_copy``, in
``build/base-1.2``). Yosys writes the path of each source file into the
netlist, so ``scripts/src_paths.py`` writes the copy's paths back as the
repository's before the database is made.

Run ``synth-base-1`` synthesized the copy into a scratch folder. The netlist
is run ``synth-32``'s byte for byte and so is the database made from it::

    2b382d81...fac751557  synth-base-check/.../1_2_yosys.v
    8d074751...0326ec23ea6  synth-base-check/.../1_synth.odb
    8d074751...0326ec23ea6  flow-1.2/.../1_synth.odb   (as released)

In ``signoff-11`` the make of release 1.3's sign-off then synthesized release
1.2's block again from the copy, with the same two files, and no later stage
of release 1.2 or of the ECO ran, since none of their inputs changed. Release
1.3's configuration, which now reads the repository's design description and
testbench, passed on ``eco-9`` with ``signoff-10``'s figures: SIGNOFF PASS,
30 checks, nothing pending, setup +28.90 ps at SS, hold +1.63 ps at FF,
56.715 mW, and every own check (insertion 275.1 ps, skew 45.0 ps, ratios
0.322 and 0.090). The RTL synthesized from the repository's files for
release 1.3 (``build/eco-1.3/synth``) differs from ``signoff-10``'s only in
the source paths. ``make equiv_eco`` (``equiv-eco-2``) proves release 1.3's
RTL equal to the copy's with the core reset held (43,486 of 43,486 points)
and fails without the hold at the nine SRAM clock-gate enables, as in
``equiv-eco-1``.

The gap at 875 ps
-----------------

Run ``gap-1`` timed release 1.3's routed block (``eco-9``) with sign-off's SS
parasitics (``signoff-10``), propagated clocks, the grade's constraints, 5%
OCV and 30 ps uncertainty (``flow/gap/gap.py``). At the released 1,000 ps
constraints it gives sign-off's figure and path exactly (+28.9 ps, from
``u_xform.last_lane[0]`` to ``u_xform.g_lane[2].u_lane.out_data[13]``).

=====  =========  =======  =========  ============
ps     Endpoints  Failing  WNS        TNS
=====  =========  =======  =========  ============
875    37,616     1,473    -96.1      -61,408.8
1000   37,616     0        +28.9      0
=====  =========  =======  =========  ============

=====================================  ========  ==========  ==========  ============
Kind                                   Failing   WNS 875     TNS 875     WNS 1000
=====================================  ========  ==========  ==========  ============
port paths                             76        -93.9       -2,898.1    +31.1
SRAM reads                             0         +525.4      0           +650.4
SRAM writes                            0         +388.6      0           +513.6
clock-gate enables                     0         +246.2      0           +371.2
scan-chain links                       0         +578.2      0           +703.2
one-cycle accumulators                 26        -42.4       -892.2      +82.6
multiplier groups and operands         66        -70.5       -1,565.9    +54.5
other register paths                   1,305     -96.1       -56,052.7   +28.9
=====================================  ========  ==========  ==========  ============

A path takes the first kind that fits: port, SRAM read (from a macro), SRAM
write (into a macro), clock-gate enable, scan link, accumulator
(``u_quant.dist_value``, ``u_rate.sum_2``, ``position_2``, ``nonzero_2``),
multiplier group (inside ``u_group_a``, ``_b``, ``_c`` or the row group, or
from a group's ``pair`` register), other. The operand broadcast passes (data
+59.1 ps, coefficients +109.7 ps), the pair sums into the lanes' totals do
not (-70.5 ps), and the distortion accumulator misses by 42.4 ps while the
rate accumulator passes by 1.5 ps.

The failing paths are cell delay, not wire. The worst paths of each class
have 18 to 27 cells after the launching register, 790 to 875 ps of cell
delay against 10 to 106 ps of wire, and their capture clock arrives 8 to
59 ps before the launch clock. Five transform control registers launch 1,022
of the 1,473 failing endpoints: ``u_loada.slot_cycle`` (496, -79.8 ps),
``u_rowload.butterfly_cycle``, ``butterfly_base`` and ``size`` (443, down to
-88.5 ps) and ``u_xform.last_lane`` (80, -96.1 ps, the only class with much
wire: 105 ps over 78 um). The port class is ``lvl_ready`` into ``u_out`` (11
cells, -93.9 ps) and ``res_valid`` into ``u_in`` (9 cells, -41.1 ps). Other
classes: the quantizers' squarers (-78.0 and -72.2 ps), the cost merge
(-70.6 ps), ``u_jobs.cf_buf`` to ``u_quant.scale_a`` across 98 um (-68.6 ps).

Every class moves by exactly 125 ps with the period, so each needs its own
slack at 875 ps found. The levers planned, in order: a new implementation at
875 ps, since release 1.2's block was sized down for power at 1,000 ps and
its repair never aimed below that; synthesis for speed where the netlist is
too deep; RTL changes (the control registers' selects decoded a cycle
earlier, or copies near their loads) only where a path stays short after
those.

Trials
------

Each trial is judged at placement or global route with ``flow/gap/gap.py``
on estimated parasitics.

``grade-abc-speed-1`` (``flow/trials/grade_abc_speed.mk``) synthesized with
ABC's delay script in place of the area script, after the area script was
found to ignore the clock period: with ``-D 875`` it writes the same netlist
as at 1,000 ps. The delay script's netlist misses setup by 492 ps at the
floorplan's repair, with wire-load estimates and ideal clocks, where the area
script's has no violation, at 0.3% less area. It was stopped at the
floorplan.

``grade-1`` is the grade's own block, release 1.2's flow settings with the
grade's constraints, from synthesis to global route in 51 minutes on 4
threads (placement 16, tree 7, global route 23, 4.2 GB). Placement left
-38.4 ps with ideal clocks, the repair after the tree took it to +10.1 ps,
and global route ended at +7.2 ps with no overflow:

=====================================  ==========  ===========
Kind                                   WNS 875     WNS 1000
=====================================  ==========  ===========
port paths                             +16.0       +141.0
one-cycle accumulators                 +13.7       +138.7
multiplier groups and operands         +7.2        +132.2
other register paths                   +9.7        +134.7
SRAM writes                            +314.0      +439.0
clock-gate enables                     +219.7      +344.7
=====================================  ==========  ===========

The cells take 17,940 um2 at global route against release 1.2's 17,736 (the
same netlist, 52.0% at the floorplan by CI's check), and SLVT is 3.4% of the
logic cells (4,475 of 129,895). ``signoff run --early`` on the placed
database passes its lock, placement, exception, SDC and constraint checks,
and ``scripts/check_floorplan.py`` passes. No RTL change was needed to close
setup at global route.

The netlist simulation that disagreed
-------------------------------------

``probe-drs-1`` had left the second testbench failing 7 of 13 runs on release
1.3's final netlist in Verilator with the project's cell models, while
sign-off's gate-level simulation passed. Run ``probe-drs-2`` dumped 17,870
named flip-flops and the 333 clock-gate latches on the netlist and on the RTL
over cycles 2300 to 4460 of ``+test=full`` and compared them. The first data
register that differs is ``u_xform.u_jobs.cf_data0`` at cycle 4252, followed
by ``u_quant.u_pipe0.abs_a`` and, from cycle 4261, ``u_quant.dist_value``,
which ends in the 32x32 TU's distortion of 111602 against 111522 (bits 4 and
6). Eight cycles earlier, at edge 4244, the gate latches of ``u_in``'s port and
address gates, ``u_out.u_ls0`` and the four copies of ``u_group_c``'s operand
gate hold what the RTL's held at edge 4243, so group C took its operands a
cycle late. The enable flip-flops agree.

The cause is the clock gate's model in Verilator. At 4243.000 ns the bench's
``clk`` falls (a 1 ps scan shows it), and no process that is sensitive to
``clk`` wakes in that time step. The RTL's gate model is a plain latch, which
Verilator evaluates as logic, so it still takes the enable before the next
rising edge. The project's four-state latch reads its own state to make an
unknown, so Verilator runs it as a triggered process, and that process
misses the edge. The RTL with its gate model swapped for the four-state one
fails the same 7 runs with the same messages at the same times
(``probe-drs-2``), which shows that the gate model alone is enough. Every one
of the 13 runs loses between 1 and 55 falling edges this way, once a CU in
``+test=full``. Why Verilator 5.046 drops them was not found: a copy of the
bench's two clock generators alone loses none, and the locked testbench is
not changed.

The fix is in ``tb/xcheck/cells.v``: under Verilator the gate's latch is the
RTL's plain latch, and Icarus, which runs the four-state check, keeps the
four-state latch. With it, release 1.3's netlist passes all 13 runs at
1.0 ns, the same netlist with the entry-84 write of ``u_drs`` dropped still
fails (``+test=quarter`` and ``+test=full``), the models' self-test passes,
and the four-state check of the netlist passes (it compiles the unchanged
Icarus text). The scan shift simulation uses the kit's own models and is not
affected. No earlier result changes: the four-state netlist check ran on
Icarus, and no released figure came from the second testbench on a
netlist. The flip-flop model also learns the clock from its changes. It saw
every edge here, because the flip-flops' clocks are nets behind the gates,
but a dropped edge on a flip-flop's own clock would make it skip an edge, and
the Verilator form of the latch has no self-test of its own (the self-test
runs on Icarus).

Routing and the ECO stage
-------------------------

``grade-1`` went on to detailed route as ``route-8`` (8 threads): 28,538
markers after the first pass, then 3,368, 2,136, 70, 5, 4, 4 and 0, in 1 hour
50 minutes and 41.4 GB, against 1 hour 49 minutes and 41.2 GB for release
1.2's ``route-7``. The final stage's own timing gave +7.86 ps of setup at SS
and no slew or capacitance miss.

The grade's ECO stage (``flow/eco_1_4.tcl``) repairs slew, setup and hold on
the routed database against the flow's extraction, as release 1.2's did, and
routes only the nets that change with every other net held, as release 1.3's
ECO did. Its first run, ``eco-10``, loaded the block with a worst hold slack
of -2.09 ps (a chip enable of ``u_out.u_ls2`` at FF), but the hold repair
found it at +2.17 ps once the timer had updated, changed nothing and reported
nothing changed. A step that puts a hold cell in front of any macro pin that
still misses hold was added for that case, and the stage ran again
(``eco-11``): worst hold +2.17 ps, no pin below 1 ps, no cell added or
resized, no net routed. The routed database therefore stands as the router
left it.

The first sign-off run of the grade, ``signoff-12`` on ``eco-11``, was
stopped after its timing and LVS had failed, since both pointed at one net:

::

    FAIL  lvs     fail opens: 1 of 130598 nets open: _002235_ (_225927_/A on M1
                  at 224.893 45.558 um does not reach _119677_/A)
    FAIL  parasitics  SS, TT, FF: 1 of 130520 loaded nets have no or partial
                  parasitics (unrouted or open?): _002235_
    FAIL  slack   hold/func/FF: -0.023243 ns, u_out.ls2_ce$_SDFF_PP1_/QN to
                  u_out.u_ls2.u_macro/ce_in; 1 of 37435 endpoints miss

The detailed router had ended with no marker, yet left ``_002235_``, the
output of ``u_out.ls2_ce``, open at the inverter ``_119677_`` that drives the
macro's chip enable. The hold miss is on the same path, timed without the
wire that the open leaves out. ``flow/eco_1_4_reroute.txt`` now lists the net
with its reason, and the ECO stage takes its wiring off and routes it again
on its own guides, with every other net held (``eco-12``).

With the net routed again (``eco-12``: one net, one routing round, no marker
with a changed net), ``signoff-13`` passed LVS and the parasitics check, and
the hold miss shrank to one endpoint at FF in both modes:

::

    FAIL  slack   hold/func/FF: -0.004548 ns (at least 0), u_out.ls2_ce$_SDFF_PP1_/QN
                  to u_out.u_ls2.u_macro/ce_in; 1 of 37435 endpoints miss

The flip-flop sits behind the output unit's store gate, and the macro's clock
comes through its own gate and two buffers, so the capture clock arrives
about 30 ps after the launch clock at FF and the inverter in between does
not cover the macro's 50 ps hold time. The flow's timer saw this path at
-2.09 ps when it loaded the block and at +2.17 ps after the hold repair, which
changed nothing, so the ECO stage's own check let it pass. The stage now puts
a hold cell in front of every macro pin within 10 ps of a hold miss before
its other repairs (``eco-13``). ``signoff-13`` was stopped before its other
checks had run.

Sign-off of ``eco-13``
----------------------

``eco-13`` put HB1xp67 hold cells before 43 macro pins (the chip enable at
-2.09 ps in the flow's timer and 42 data inputs of ``u_out``'s and
``u_merge``'s SRAMs between +2.2 and +10 ps), routed the 84 changed nets
(the open net among them) in one round with no marker left by the router,
and left the worst hold at +7.77 ps in the flow's timer.
``signoff-14`` (``make signoff`` of the grade, 34 minutes) passed 27 checks
and failed one:

::

    FAIL  routing   fail rules/Corner_Spacing/M2: 1: _060879_ and
                    u_merge.drs_wdata[17] at 182.245 163.521 um
    SIGNOFF FAIL rqt_lane_1143 (not signed off): 27 passed; failed: routing

``u_merge.drs_wdata[17]`` is one of the nets that the stage routed. The
stage's own check had found the marker with the router's rule engine
(``7_eco_check_73.rpt``: Corner Spacing on M2, ``net:_060879_
net:u_merge.drs_wdata\[17\]``) but did not count it: it read the marker's
sources as a Tcl list, which drops the backslashes of an escaped net name, so
the name matched no changed net. None of release 1.3's 29 changed nets has
an escaped name, so its ECO was not affected. ``flow/eco_check.tcl`` now
splits the sources on spaces. Run ``eco-check-fix-1`` ran the corrected
check alone on ``eco-13``'s database and the 84 nets: it counts exactly
sign-off's marker (``Corner Spacing | net:_060879_
net:u_merge.drs_wdata\[17\] | 182.2370 163.5120 182.2540 163.5300 um |
M2``, count 1) and writes its blocked spot, so the next round would route
around it. The ECO stage and sign-off then ran again (below).

The other figures of ``signoff-14`` (each check passed):

===========================================  ==================  ==================
Figure                                       Grade (signoff-14)  Release 1.3
                                                                 (signoff-10)
===========================================  ==================  ==================
period                                       875 ps              1,000 ps
setup, func, SS / TT / FF                    +7.9 / +119.1 /     +28.9 / +159.9 /
                                             +157.8 ps           +229.8 ps
hold, func, SS / TT / FF                     +24.0 / +14.7 /     +25.6 / +13.1 /
                                             +7.8 ps             +1.6 ps
setup, shift, SS                             +722.3 ps           +745.5 ps
power at TT, full load, all                  64.66 mW            56.71 mW
SRAMs (their estimates, scaled)              27.39 mW            24.09 mW
standard cells                               37.26 mW            32.62 mW
energy a CU, standard cells                  66.8 nJ             66.8 nJ
quarter load, cells (ratio)                  11.92 mW (0.320)    10.50 mW (0.322)
idle, cells (ratio)                          3.23 mW (0.087)     2.93 mW (0.090)
cell area                                    17,789.8 um2        17,584.9 um2
placed cells                                 129,938             127,612
wire                                         669,190 um          656,063 um
static IR drop                               1.27%               0.86%
clock skew (sign-off) / port skew            38.8 / 18.0 ps      40.8 / 12.9 ps
cycles a CU / decision latency               2,048 / 2,519       2,048 / 2,519
===========================================  ==================  ==================

The own checks on the same database: outline, SLVT share 3.44% (4,475 of
129,938 logic cells), layers and supply pins, scan shift through all eight
chains, the four-state check on the RTL and on the final netlist, and the
second testbench on the final netlist at 875 ps (``probes-netlist-2``: 13
runs pass, built in 1,443 s) all pass. The clock tree check gives 274.9 ps of insertion and 42.7 ps of skew
on ``clk`` at SS (limits 350 and 80 ps), and the power check passes both
ratios and holds the standard cells to 37.26 mW at full load against the
grade's 39.1 mW.

The same database under the 1.0 GHz configuration
(``signoff/rqt_lane_1143_1000.toml``: release 1.3's locked limits, the
1.0 GHz constraints, its own name), ``signoff-15``, failed on the same
routing spot alone: 27 checks pass, setup +132.9 ps at SS, hold +7.8 ps at
FF, 56.77 mW at TT and full load (32.68 mW in the standard cells), IR drop
1.12%. Its record rows were not kept either.

The ECO stage again, and the grade signed off
---------------------------------------------

``eco-14`` is ``make BLOCK=1.4 eco`` with the corrected check, on ``route-8``
(41 minutes on 8 threads). The stage's cell edits are those of ``eco-13``: 43
HB1xp67 hold cells before macro pins, the chip enable of ``u_out.u_ls2`` at
-2.09 ps in the flow's timer first, and the same 84 changed nets. Round 1
routed the 84 nets with every other net held (130,479 nets' wiring given
back) and its check counted one marker, sign-off's spot of ``signoff-14``;
round 2 routed them again with that spot blocked
(``M2 182219 163494 182272 163548`` in database units) and counted none::

    nets routed: 84, nets held and given back: 130479, markers: 0
    ECO routing round 1: 1 markers with a changed net
    nets routed: 84, nets held and given back: 130479, markers: 0
    ECO routing round 2: 0 markers with a changed net

``signoff-16`` (``make -k -j3 BLOCK=1.4 RECORD=--record signoff_run
power_quarter power_idle``, 30 minutes; power runs ``power-quarter-16`` and
``power-idle-16``) ends in SIGNOFF PASS with nothing pending::

    PASS  routing      6 of 6 items passed, 1434 s
    PASS  gatesim      24 of 24 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 1608 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rqt_lane_1143: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

``record`` is not applicable in a recording run ("18 figures were written to
runs/signoff.csv, not compared"): it wrote the rows of ``rqt_lane_1143``
beside release 1.3's rows of ``rqt_lane``, which stay.
Every figure equals ``signoff-14``'s to the last digit that sign-off prints
(setup +7.863 ps at SS, hold +7.766 ps at FF, 64.656 mW, 669,190 um of wire,
IR drop 1.27%): the second round moved one wire of one net. The own checks
ran on the same database, by command beside the sign-off run, and all pass:
clock insertion 274.9 ps and skew 42.7 ps on ``clk`` at SS (103.4 and 8.4 ps
on ``cfg_clk``), the ratios 0.320 and 0.087 and 37.26 mW of standard cells
at full load against 39.1, the outline (51.99% at the floorplan), SLVT
3.444% (4,475 of 129,938 logic cells), layers and supply pins, scan shift
through all eight chains (2,600 to 2,604 flip-flops each and 59 in the
configuration chain), the four-state check with its SRAM check on the RTL
and on the final netlist, and the second testbench on the final netlist at
875 ps (``probes-netlist-3``: 13 runs pass).

``signoff-17`` was the grade under the 1.0 GHz configuration, started while
release 1.3's sign-off and its two power runs ran beside it. The kernel's
out-of-memory killer stopped its main process 13 minutes in (12.4 GB
resident; the machine has 47 GB), so it judged nothing and its orphaned
steps were stopped by hand. ``signoff-18`` ran it again with only release
1.3's own checks beside it (``make -k BLOCK=1.4 RECORD=--record
signoff_1000``, 30 minutes): SIGNOFF PASS with nothing pending, 28 checks
pass, and its 18 figures were written under ``rqt_lane_1143_1000``. At
1.0 GHz the grade's block has +132.9 ps of setup at SS (+244.1 at TT, +282.8
at FF), +7.8 ps of hold at FF, 56.77 mW at TT and full load (24.09 mW the
SRAMs, 32.68 mW the standard cells, against release 1.3's 32.62), and 1.12%
of static drop, so the chip can use the one block for both grades.

Release 1.3 on this commit
--------------------------

The corrected check changes the input hash of release 1.3's ECO stage too,
so ``make BLOCK=1.3 eco_1_3`` ran it again (``eco-15``, beside ``eco-14``).
Release 1.3's changed nets have no escaped names, and the stage did what it
did in ``eco-9``: round 1 routed the 29 nets and counted 3 markers, round 2
routed them around those spots and counted none. Release 1.3's
configuration passed on the result (``signoff-19``, ``make -k -j3
BLOCK=1.3 signoff_run power_quarter power_idle``, then ``make -k BLOCK=1.3
own_checks``): SIGNOFF PASS, 30 checks, nothing pending, with ``frozen``,
``goals`` and ``record`` passing and ``signoff-10``'s figures (setup
+28.902 ps at SS, hold +1.634 ps at FF, 56.715 mW, 656,063 um of wire, IR
drop 0.86%). Every own check passes on the same database: the synthesized
netlist is ``synth-32``'s, clock insertion 275.1 ps and skew 45.0 ps, SLVT
2.251%, the outline, layers, both power ratios (0.322 and 0.090), scan shift
through all eight chains, the four-state check with its SRAM check on the
RTL and on the final netlist, and the second testbench on the final netlist
at 1.0 ns (13 runs pass).

The release bars and the hand-off
---------------------------------

``signoff run --release signoff/rqt_lane_1143.toml -D variant=eco`` on
``eco-14`` (``release-6``, 30 minutes) ends in SIGNOFF FAIL on the general
mutant bar alone, as listed for every release since 1.0::

    FAIL  mutants      1 of 2 items passed, 1796 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane_1143 (not signed off): 28 passed; failed: mutants

The draw and its outcome are ``release-5``'s mutant for mutant (the same 52
changes with the repository's paths, the same five general and five control
survivors), since the grade has release 1.3's RTL and bench. The 28 other
checks pass, ``routing``, ``goals`` and ``record`` (against the rows that
``signoff-16`` wrote) among them; there is no other finding.

``make handoff`` on ``eco-14`` and ``signoff-16``'s runs (``handoff-11``, four
sessions, 30 minutes) wrote and read back every view, and its check of model
against block failed in every mode and corner, on late clock to output alone::

    model check func SS: miss: clock to output, late of cfg_rdata[6] at cfg_clk,
        rise, clock slew 55 ps, load 7.3: model 205.217 ps, block 205.330 ps
    model check func FF: FAIL (12 misses)
    handoff: FAIL the models are not bounded by the block in func SS, func TT,
        func FF, shift SS, shift TT, shift FF

48 arcs of ``cfg_rdata[6]`` (and of ``cfg_rdata[1]`` at FF) missed by up to
0.118 ps at the check's load of 7.3 fF. The characterization's rows show the
cause: OpenSTA's late clock to output of ``cfg_rdata[6]`` at SS stayed at one
value from 0.5 to 7 fF (205.798 ps at a clock slew of 60 ps, with the same
output slew of 57.157 ps at every load) and fell by 2.5 ps at 8 fF (203.327 ps)
before it grew by 2.57 ps a fF. Release 1.3's block gives the same port a
smooth line from 180.5 ps at 0.5 fF. The table follows the drop between its
index points at 6 and 8 fF; the midpoint at 7 fF moved both points up by
1.24 ps, but at 7.3 fF the line still lies below the flat value, and the
0.25 ps guard is meant for bends of a few hundredths. In a session of its own
on the same database and parasitics (``set_load`` of 4, 7, 8 and 9 fF on
``cfg_rdata[6]``, with and without ``sta::delays_invalid``), OpenSTA gave
217.173 ps for every load, so the arc's value at a load depends on what the
session timed before: a state of OpenSTA's delay calculation on this net,
whose route is long (a 694 ohm segment and 8 fF of wire, most of it coupling,
against 0.1 fF in release 1.3), not a property of the driver. The grade's
characterization shows arcs that fall with the load at 21 to 30 outputs in
each corner of the functional mode, by up to 3.3 ps (``dec_valid``); release
1.3's (``handoff-10``) shows them at 14 to 27 outputs, by up to 1.8 ps
(``res_ready``), and its check passed, so its steps lay where the check's
points did not show them.

``flow/handoff/liberty.py`` now holds each clock-to-output table monotone in
the load before it bounds the midpoints: a late table takes at each load the
largest value measured at that load or a smaller one, an early table the
smallest at that load or a larger one. A real driver's delay and slew do not
fall as its load grows, so this only moves values outward; each view's
header gives the largest move (at SS, 3.34 ps of late clock to output and
7.76 ps of late output slew). Its test builds a table over a made-up arc with
such a drop and shows the late table below the arc between measured points
without the hold and above it with it. The early side is not fully covered:
just after a drop the block lies below the next measured point, which no
table through the measured points bounds; the check found no such point on
this block.

``make handoff`` again (``handoff-12``, eight sessions, 15 minutes): 47 views,
each read back, and every timing model bounds the block at every port, mode
and corner, 80,064 arcs at 27 points each, the closest by 0.045 ps (hold of
``cfg_wdata[8]`` at TT)::

    model check func SS: PASS   ...   model check shift FF: PASS
    handoff: 47 views in build/handoff-1.4, each read back

The netlist read back with each corner's parasitics and resolved constraints
gives sign-off's figures (setup +7.9 ps at SS, hold +7.8 ps at FF). The scan
enable may change 22.8 ps after the last shift edge at FF and must be stable
673.6 ps before capture at SS. ``make model_check_fault``
(``model-check-fault-6``) fails the check with release 1.1's latest-only
model as the early view at SS, with 5,933 misses, as it must.

Pictures
--------

.. image:: routed_1_4.png

The grade's routed block after ``eco-14`` (``runs/routed_1_4.png``, the
flow's final picture of the ECO variant, made again after ``eco-14``). The SRAMs, pins and outline are
release 1.3's; the transform fills the west half as before.

.. image:: routed_1_4_worst_path.png

The flow's worst setup path of the same database
(``runs/routed_1_4_worst_path.png``), inside the transform in the west half,
with the clock's path from the pin at the middle of the south edge.

What was not done, and weaknesses
---------------------------------

* The general mutant bar at a release is missed by one, as in every release
  (``release-6``), for the reasons listed in the README.
* An early timing model is not bounded just after a drop of OpenSTA's clock
  to output between two measured loads. The check found no such point on
  this block, but the characterization shows drops at up to 30 outputs.
  Why OpenSTA's arc at a load depends on what the session timed before was
  not found, and the long route of ``cfg_rdata[6]`` (8 fF of wire) was left
  as it is, since every sign-off check of the port passes.
* Release 1.3's views (``handoff-10``) were written before the tables were
  held monotone in the load and were not written again.
* ``signoff-17`` was stopped by the out-of-memory killer: a sign-off run, a
  second sign-off run with two power runs, and a netlist simulation do not
  fit in 47 GB together.
* Releases 1.2 and 1.1.1 were not signed off again on this commit. Their
  stages rebuild nothing, and release 1.2's synthesis from the copy is the
  released netlist and database byte for byte.
* ``eco-13`` added 43 hold cells where the sign-off's view needed one, since
  the flow's timer and sign-off's differ by about 6 ps of hold at that chip
  enable. The extra cells sit on SRAM inputs with more than 300 ps of setup
  slack, but the 10 ps window is a margin chosen from one path, not a
  measured bound.
* The detailed router left one net open with no marker (``route-8``). The
  ECO stage routes listed nets again, but nothing in the flow finds such an
  open before sign-off's LVS does.
* Verilator's lost falling edges of the lane's testbench clock were not
  explained (see above).

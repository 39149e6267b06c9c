Sources of each release
=======================

The repository holds release 1.5's RTL and tests. Each release's changes
to the RTL and its documents (``*.rtl.patch``) and to the tests
(``*.tests.patch``) are kept in ``eco/``: release 1.3's as ``eco/rtl.patch``
and ``eco/tests.patch``, release 1.4.1's as ``eco/1_4_1.rtl.patch`` and
``eco/1_4_1.tests.patch`` (written from release 1.4's commit, 9220a5b), and
release 1.5's as ``eco/1_5.rtl.patch`` and ``eco/1_5.tests.patch``
(``make release_patches`` writes them from release 1.4.1's commit,
f298eac). An older release's sources are a copy of the repository with every
later release's patches taken back, newest first:

- ``make base_copy_1_4_1`` writes release 1.4.1's sources to
  ``build/base-1.4.1/src`` (release 1.5's patches taken back).
- ``make base_copy_1_4`` writes release 1.3's sources, which release 1.4
  shares, to ``build/base-1.4/src`` (release 1.5's patches, then release
  1.4.1's).
- ``make base_copy`` writes release 1.2's to ``build/base-1.2/src`` (release
  1.5's, 1.4.1's and 1.3's patches).

Each copy's design descriptions are written beside it
(for example ``build/base-1.4/design.json`` and ``design_1143.json``) with the copy's
paths. Yosys names each cell's source file in the netlist, and
``scripts/src_paths.py`` writes the copy's paths back as the repository's
before the database is made, so a copy synthesizes to the released netlist
byte for byte: release 1.2's copy to run ``synth-32``'s (``synth-base-1``),
and release 1.4's copy to run ``route-8``'s (``synth-base-2``). The stage
stamps of the grade are taken over the sources' paths inside the copy, so no
stage of release 1.2 or 1.4 sees a changed input.

=========  ==================================  ===============================================
Release    Build and sign-off                  Sources, configuration and folders
=========  ==================================  ===============================================
1.5        ``make -k signoff``                 the repository's RTL, synthesized in
           (``BLOCK=1.5``, the default)        ``build/eco-1.5/synth``; the metal-only ECO
                                               on release 1.4.1's block in
                                               ``build/eco-1.5/flow``;
                                               ``signoff/rqt_lane_1_5.toml`` and
                                               ``signoff/rqt_lane_1_5_1000.toml``
1.4.1      ``make -k BLOCK=1.4.1 signoff``     release 1.4.1's copy, synthesized in
                                               ``build/eco-1.4.1/synth``; the ECO on release
                                               1.4's block in ``build/eco-1.4.1/flow``;
                                               ``signoff/rqt_lane_1_4_1.toml`` and
                                               ``signoff/rqt_lane_1_4_1_1000.toml``
1.4        ``make -k BLOCK=1.4 signoff``       release 1.3's copy; ``build/flow-1.4``;
                                               ``signoff/rqt_lane_1143.toml`` and
                                               ``signoff/rqt_lane_1143_1000.toml``
1.3        ``make -k BLOCK=1.3 signoff``       release 1.3's copy, synthesized in
                                               ``build/eco-1.3/synth``; the ECO on release
                                               1.2's block in ``build/eco-1.3/flow``;
                                               ``signoff/rqt_lane_1_3.toml``
1.2        ``make -k BLOCK=1.2 signoff``       release 1.2's copy; ``build/flow-1.2``;
                                               ``signoff/rqt_lane.toml``
1.1.1      ``make -k BLOCK=1.1.1 signoff``     release 1.2's copy (the same RTL);
                                               ``build/flow``; ``signoff/rqt_lane.toml``
=========  ==================================  ===============================================

Each sign-off configuration reads its release's design description and its
second testbench (``$tests`` in ``signoff/rqt_lane_common.toml``). The
sign-off lock holds only the limits, so every release is signed off from
this commit.

Release 1.5
===========

Release 1.5 is release 1.4.1 changed in metal alone, its first metal-only
revision. After a core reset, the five memories whose enable registers reset
to 1 (``u_ls0`` to ``u_ls3`` and ``u_drs``) no longer make a read at the
first edge at which the reset is no longer in effect: their clock gates take
``store_rst = rst | rst_last``, with ``rst_last`` the core reset one cycle
later, so none of them sees a clock edge until the logic that uses it issues
an access. ID reads 0x52515402. It builds with ``BLOCK=1.5`` (the default),
and its sign-off configurations are ``signoff/rqt_lane_1_5.toml`` (the
grade's limits and constraints, with a ``[frozen]`` table against release
1.4.1's final database: ``base_layers``, ``pins``, ``outline`` and the
supply layers M8, M9, V7 and V8) and ``signoff/rqt_lane_1_5_1000.toml``
(the 1.0 GHz limits and constraints). What changed:

* RTL: ``rtl/rqt_seq.sv`` registers the core reset as ``rst_last`` and gives
  ``store_rst`` to the five stores' wrappers (``rtl/rqt_out.sv``,
  ``rtl/rqt_merge.sv``), which close their clock gates with it; the ID
  constant's revision is 0x02. ``make equiv_1_5`` proves the RTL equal to
  release 1.4.1's with the core reset held released and the version bits set
  aside, and shows the proof failing at exactly the five store clock-gate
  enables without the hold.
* Tests: the four-state check and the second testbench's SRAM checker have
  a rule that no macro sees a clock edge with its enable high or unknown at
  the first edge at which the core reset is no longer in effect, judged
  after power-up, after a core reset in mid-traffic and after both resets;
  it fails on release 1.4.1's RTL and on release 1.4's final netlist for
  each of the five stores in each case. The design's testbench reads ID and
  checks 0x52515402.
* ECO stage ``flow/eco_1_5.tcl`` on release 1.4.1's final database: the
  spare flip-flop ``spare_13_dff_0`` becomes ``rst_last`` (on the reset
  synchronizer's clock leaf net and scan enable, right behind it on its
  chain), the two buffers of its cluster carry it to two groups of store
  clock gates, and an inverter and a NAND2 of ``spare_41`` and of
  ``spare_10`` make ``store_rst`` for each group at the gates' NOR2 inputs;
  ID's bits 0 and 1 move to the other cell of their revision pair. No cell
  is added, removed, resized or moved; 19 nets change their wiring (18
  routed, and one tie net left with a single pin loses its wiring).
* Checks: ``scripts/check_metal_only.py`` (``make check_metal_only``)
  compares the final database with release 1.4.1's: every cell by name,
  master, place and orientation, only the ECO's nets rewired, the supply
  wiring unchanged, the masks that change listed, and none above M6
  (``--top-layer M6``). ``make check_metal_only_fault`` shows it failing on
  release 1.4.1's own ECO, and on release 1.5's with M5 as the top layer.
* Constraints (commits b5c3df7 and e4738f6, after the layout was made): the
  three files lengthen the SRAM macros' setup and hold checks by 10%
  (``-cell_check`` 1.10, early and late: 55 ps), and the shift constraints
  give the always-on clock gates' enables 1, where the logic holds them at 0,
  since OpenSTA takes a clock gate's output as 0 when its enable is 0
  whatever its test enable, and so had left the registers behind those
  gates, and 714 endpoints in all, without a check in shift mode. They also
  bound ``rst_n`` in shift mode as in functional mode. The implementation
  stages read the constraints as built (``build/constraints-built``), so the
  layout does not change.
* Routing: the ECO's changed nets are routed on M2 to M6 alone
  (``ECO15_TOP_LAYER`` in the Makefile; ``flow/eco_route_top.tcl`` runs the
  shared routing step with that top layer), so that M7 and V6 keep every
  shape.

Masks that change: M1 to M6 and V1 to V5, eleven (M1 only by the bottom
enclosures of the V1 vias at the rewired pins; M6 and V5 by the two long
``rst_last`` nets, the clock leaf net and ID bit 0's old and new wiring).
M7, V6, M8, M9, V7 and V8 and every supply shape keep their layout. The
first build of the ECO (``eco-20``) routed up to M7 and changed M7 and V6
as well. The run record lists the shapes by layer.

Sign-off: ``signoff-28`` (``rqt_lane_1_5``, on ``eco-21``, with the
constraints above) ends in SIGNOFF OPEN, with 28 checks passing, ``frozen``
(9 of 9: the same cells in the same places, fill included, pins, outline,
V6, M7, V7, M8, V8 and M9) among them, and one item open under a ``tool:``
row: sign-off's goals count the revision's change as 2 cells added and 2
removed, since its cell count leaves out a cell that has no signal
connection (a revision tie cell that drives nothing), although ``frozen``
finds the same cells in the same places. The own check ``make
check_metal_only`` stands in for that count: 0 added, removed, resized and
moved (``metal-only-2``). ``signoff-29`` (``rqt_lane_1_5_1000``) ends in
SIGNOFF PASS with nothing pending (28 checks, setup +132.9 ps at SS). The
figures are release 1.4.1's but for hold: setup +7.9 ps at SS, hold +4.2 ps
at FF (at an SRAM data input, against the 55 ps check; +7.8 ps in
``signoff-26`` against 50 ps), 64.66 mW at TT and full load (37.27 mW in
the standard cells), ratios 0.320 and 0.087, IR drop 1.27%, skew 42.7 ps,
and clock insertion 275.0 ps (274.9 ps in release 1.4.1; ``rst_last`` is a
new sink on its leaf net). Both modes time every timing endpoint of the
netlist but the SE pins and the always-on gates' enables, which each mode
holds constant, and pins driven by tie cells (``endpoint-cover-3``,
``endpoint-cover-4``). Every own check passes on the same database
(``own-checks-17``): the scan shift with ``rst_last`` on chain 4 and the 45
unused spare flip-flops exempt, the four-state check on the RTL and on the
final netlist and the second testbench on the final netlist at 875 ps
(``probes-netlist-7``), both with the reset rule, the spares' check (seven
spares used, every unused one still tied), ``make check_metal_only`` and
``make check_clock_constants``. Its hand-off (``handoff-18``) wrote 48
views, the spares' view among them, each read back, and every timing model
bounds the block. ``signoff run --release`` (``release-9``) fails on the
general mutant bar, one short as in every release (25 of 30 by the design's
own bench, the survivors of ``release-6``), and on the goals, since a
``tool:`` row does not stand at a release; its 28 other checks pass.

===========================  ====================================================================
Run                          What it is
===========================  ====================================================================
``eco-20``                   release 1.5's first ECO stage on ``eco-16``, routed up to M7
``eco-21``                   release 1.5's ECO stage on ``eco-16``, routed on M6 and below
``eco-timing-21``            its rewired paths in the flow's timer
``metal-only-2``             the metal-only check on ``eco-21``: no cell changed, 11 masks
``metal-only-fault-2``       the same check failing on release 1.4.1's ECO, and on
                             ``eco-21`` with M5 as the top layer
``metal-only-top-fault-1``   the same check failing on ``eco-20`` with M6 as the top layer
``signoff-22t``              a trial of release 1.5's configuration on ``eco-19``, from a
                             copy: the slew of ``rst_last`` and the goals' counting
``signoff-24``,              release 1.5's sign-off on ``eco-20`` and on ``eco-21``: SIGNOFF
``signoff-26``               OPEN, goals under a ``tool:`` row (tried again: ``goals-retry-1``)
``signoff-25``,              the same blocks under the 1.0 GHz limits: SIGNOFF PASS
``signoff-27``
``power-quarter-26``,        power runs and own checks on ``eco-21``, and the second testbench
``power-idle-26``,           on the final netlist (``eco-20``'s and ``eco-21``'s, the same
``own-checks-16``,           file): all pass
``probes-netlist-5``,
``probes-netlist-6``
``handoff-17``               release 1.5's hand-off: 48 views, every model bounding the block
``release-8``                ``signoff run --release`` on release 1.5
``signoff-28``,              release 1.5's sign-off with the SRAM check derate and the shift
``signoff-29``               constraints of commit e4738f6: SIGNOFF OPEN (goals under a
                             ``tool:`` row) and, under the 1.0 GHz limits, SIGNOFF PASS
``timing-shift-1``           the timing group alone with the new shift constraints
``power-quarter-28``,        power runs, own checks and hand-off on the same database with
``power-idle-28``,           those constraints: all pass
``own-checks-17``,
``handoff-18``
``macro-checks-5``           every SRAM input pin with 50 and 55 ps checks: none below 0
``endpoint-cover-1`` to      the netlist's endpoints against sign-off's tables: 714 left out
``endpoint-cover-4``         in shift mode before the change, none after
``clock-constants-1``,       no clock pin held constant by a mode's constraints, and the
``clock-constants-2``        check failing on the old shift constraints
``release-9``                ``signoff run --release`` on release 1.5 with those constraints
``signoff-23``               release 1.3's configuration on this commit: SIGNOFF PASS
``synth-141-2``              release 1.4.1's synthesis from its copy: stamp unchanged
``eco-copy-fault-1``         a copy with a patch found applied the other way: fails
===========================  ====================================================================

Release 1.4.1
=============

Release 1.4.1 is the grade made ready for metal-only revisions, with the
same function. It puts spare cells, revision cells and a new read path for
ID into the fill of release 1.4's signed-off block (``eco-14``): every new
cell takes the place of LVT fill, the rest of each run is filled again, and
no cell of release 1.4 moves. It builds with ``BLOCK=1.4.1`` from its copy
(``make base_copy_1_4_1``; it was the default block until release 1.5),
and its sign-off configurations are ``signoff/rqt_lane_1_4_1.toml`` (the
grade's limits and constraints, with a ``[frozen]`` table against
``eco-14``) and ``signoff/rqt_lane_1_4_1_1000.toml`` (the 1.0 GHz limits
and constraints). What changed:

* RTL: ``rtl/rqt_revision.sv`` makes ID's bits 7:0 from a tie-high and a
  tie-low cell for each bit, one of them connected, and
  ``rtl/rqt_seq_regs.sv`` reads them. ``make equiv_1_4_1`` proves the RTL
  equal to release 1.4's (43,496 points, ``equiv-141-1``), and its fault run,
  with another version, fails at ``read_value[1]`` alone.
* ECO stage ``flow/eco_1_4_1.tcl``: 46 spare clusters on a checkerboard of
  26 um pitch, each of two NAND2x1, two NOR2x1, two INVx1, two BUFx2, one
  AOI22x1, one OAI22x1, one SDFHx1 and two TIELOx1 that hold every input
  low, named ``spare_<cluster>_<kind>_<n>`` and dont_touch; the eight
  revision pairs; and 13 gates that give the low eight bits of
  ``port_rdata`` the version bits when ID is read, since release 1.4's
  synthesis had folded ID into the read logic. A new cell goes only where no
  held M1 lies over it and each of its pins has an M2 track clear of held
  wiring. ``flow/eco_keep.tcl`` connects the new cells' supply pins and sets
  dont_touch again after the routing, which reads DEF.
* Checks: ``flow/open_nets.py`` checks every signal net's wiring after the
  grade's detailed route and after every ECO routing round;
  ``scripts/check_spares.py`` checks each cluster's mix and ties and that
  every standard cell lies within 30 um of a cluster; the scan checks exempt
  the unused spare flip-flops by name.
* Hand-off: ``rqt_lane.spares.tsv`` lists every spare and revision cell with
  master, place and state.

Release 1.4.1 is signed off. ``signoff-20`` on ``eco-16`` ends in SIGNOFF
PASS with nothing pending, 29 checks, among them ``frozen`` (placement,
pins and outline of ``eco-14`` unchanged; 619 cells added, 131 nets routed
again) and equivalence with release 1.4.1's own synthesis. Its figures are
release 1.4's: setup +7.9 ps at SS, hold +7.8 ps at FF, 64.66 mW at TT and
full load (37.27 mW in the standard cells), ratios 0.320 and 0.087, IR drop
1.27%. Under the 1.0 GHz limits ``signoff-21`` passes too (setup +132.9 ps).
Every own check passes on the same database, the spares' check and the
scan shift with the unused spare flip-flops exempt among them. Release 1.4
builds from this commit as released: its copy synthesizes to its netlist
byte for byte (``synth-base-2``), and its ECO stage, which now also runs
the open-net check, wrote ``eco-14`` again byte for byte (``eco-17``).
Its hand-off (``handoff-15``) wrote 48 views, the spares' view among them,
each read back, and every timing model bounds the block. Its release bars
(``signoff run signoff/rqt_lane_1_4_1.toml --release``, ``release-141-1``)
fail on the general mutant bar alone, 25 of 30 with the survivors of
``release-6``, as listed; the 29 other checks pass.

Release 1.4.1 is signed off again, with no change to its layout, with the
constraints that release 1.5 brought (the SRAM macros' setup and hold
checks lengthened to 55 ps, and the shift mode's case value that lets the
timer clock the registers behind the always-on clock gates):
``signoff-30`` and ``signoff-31`` end in SIGNOFF PASS with nothing pending.
Hold is +4.2 ps at FF (``u_ls3/addr_in[2]``), setup and power are as above,
and 712 more endpoints are timed. Its views were made again
(``handoff-19``, with the scan enable's window read at the always-on gates'
enables too). The run record "Shift mode: the always-on clock gates and
the endpoints that went untimed" gives each run.

=======================  ==============================================================
Run                      What it is
=======================  ==============================================================
``equiv-141-1``          release 1.4.1's RTL against release 1.4's: equal
``synth-base-2``         release 1.4's copy synthesized: its netlist byte for byte
``eco-17``, ``eco-18``   releases 1.4's and 1.3's ECO stages again: their databases
                         byte for byte
``eco-16``               release 1.4.1's ECO stage on ``eco-14``
``signoff-20``           release 1.4.1's sign-off: SIGNOFF PASS
``signoff-21``           the same block under the 1.0 GHz limits: SIGNOFF PASS
``signoff-30``,          release 1.4.1 signed off again with release 1.5's constraints,
``signoff-31``           at 875 ps and under the 1.0 GHz limits: SIGNOFF PASS
``handoff-19``           release 1.4.1's views made again on ``signoff-30``
``eco-19``               release 1.5's change wired on ``eco-16`` and timed, not signed
                         off
=======================  ==============================================================

Release 1.4
===========

Release 1.4 is a 1.143 GHz grade of the lane: release 1.3's RTL built again
for an 875 ps clock in release 1.3's outline, so that fourteen lanes carry
the load of sixteen and the block drops into the same slot. Its limits are
locked in ``signoff/rqt_lane_1143.limits.toml``. It builds with
``BLOCK=1.4`` into ``build/flow-1.4``, and its sign-off configuration is
``signoff/rqt_lane_1143.toml``, with ``signoff/rqt_lane_1143_1000.toml`` for
the same block under the 1.0 GHz limits. What changed:

* Sources: the repository holds release 1.3's RTL and tests (see Sources of
  each release). The RTL is release 1.3's, and no RTL change was needed.
* Constraints: ``constraints/rqt_lane_1143.func.sdc``, with the clock at
  875 ps and the core reset bounded to one cycle. Port budgets, uncertainty,
  derates and the register port's bound are those of 1.0 GHz
  (specification, The 1.143 GHz grade).
* Flow: ``flow/config_1_4.mk`` takes release 1.2's placement and clock-tree
  settings with the grade's constraints, from synthesis on. The ECO stage
  ``flow/eco_1_4.tcl`` repairs the routed block, puts a hold cell before each
  macro pin within 10 ps of a hold miss, routes again the nets listed in
  ``flow/eco_1_4_reroute.txt``, and routes only the changed nets, with every
  other net held, through ``flow/eco_route.tcl`` and ``flow/eco_check.tcl``.
* Checks: ``flow/gap/gap.py`` times a database against the grade's clock by
  class of path; ``scripts/check_power_ratio.py --full-limit-mw`` holds the
  standard cells' power at full load to the grade's energy a CU; ``make
  check_probes_netlist`` runs the second testbench on the final netlist at the
  block's period.
* Test models: the clock gate's model runs in Verilator as the RTL's plain
  latch, which ended the second testbench's failures on a netlist
  (``probe-drs-2``).

The grade is signed off. Its sign-off run ``signoff-16``, on the ECO block
``eco-14``, ends in SIGNOFF PASS with nothing pending, 28 checks: setup
+7.9 ps at SS with OCV (+28.9 ps in release 1.3 at 1.0 GHz), hold +7.8 ps at
FF with the released repair margins, routing, LVS, DRC, slew, clocks, IR
drop 1.27% with the grade's SRAM power, gate-level simulation at 875 ps,
equivalence with the RTL, and the goals. At TT and full load it spends
64.66 mW, 37.26 mW of it in the standard cells, which is 66.8 nJ a CU, the
same as release 1.3; the ratios of quarter load and idle are 0.320 and 0.087.
Every own check passes on the same database: clock insertion 274.9 ps and
skew 42.7 ps, SLVT 3.44%, the outline, layers, scan shift, the four-state
check on the RTL and the final netlist, and the second testbench on the
final netlist at 875 ps. The same database passes under the 1.0 GHz limits
and constraints (``signoff-18``: setup +132.9 ps at SS, 56.77 mW), so one
block serves both grades. The first sign-off of the grade (``signoff-14``)
failed on one corner spacing beside a net that the ECO stage routed, which
the stage's own check found and did not count, because it lost the
backslashes of the escaped net name; the check is corrected
(``flow/eco_check.tcl``), and in ``eco-14`` it counted that spot in the first
round and none in the second. The grade is the default block from this
release on (``BLOCK=1.4``). Its hand-off (``handoff-12``) wrote 47 views
and read each back, and every timing model bounds the block at 875 ps, 80,064
arcs at every port, mode and corner. ``signoff run --release``
(``release-6``) misses the general mutant bar by one, as every release has
(25 of 30 by the design's own bench, ``release-5``'s draw and survivors), and
passes its 28 other checks.

The first hand-off of the grade (``handoff-11``) failed its check of model
against block at 48 late clock-to-output arcs, by up to 0.118 ps: OpenSTA's
clock to output of ``cfg_rdata[6]`` stayed flat up to 7 fF and dropped
2.5 ps at 8 fF, and a table through the measured points lay below the flat
part between them. ``flow/handoff/liberty.py`` now holds each clock-to-output
table monotone in the load before it bounds the midpoints, which only moves
values outward (at most 3.34 ps of clock to output at SS). Release 1.3's
views were written before that change.

=======================  ==============================================================
Run                      What it is
=======================  ==============================================================
``synth-base-1``         release 1.2's sources synthesized from the copy: ``synth-32``
                         byte for byte
``signoff-11``           release 1.3's configuration on this commit's sources
``equiv-eco-2``          ``make equiv_eco`` with the sources moved
``gap-1``                release 1.3's routed block timed at 875 ps, by class
``grade-abc-speed-1``    ABC's delay script, stopped at the floorplan
``grade-1``              the grade to global route
``route-8``              its detailed route
``eco-10`` to            its ECO stage, in four runs
``eco-13``
``signoff-12``,          stopped sign-off runs: an open net, then a hold miss at a
``signoff-13``           macro's chip enable
``signoff-14``           ``make signoff`` of the grade on ``eco-13``, with its power runs
                         and own checks
``signoff-15``           the same block under the 1.0 GHz configuration
``probe-drs-2``,         the cause of the netlist simulation's failures, and the
``probes-netlist-1``,    second testbench passing on release 1.3's and the grade's
``probes-netlist-2``     final netlists
``power-limit-fault-1``  the energy check seen failing
``eco-check-fix-1``      the corrected ECO routing check on ``eco-13``, finding the spot
``eco-14``               the grade's ECO stage with the corrected check: the spot
                         counted in round 1, none in round 2
``signoff-16``           ``make signoff`` of the grade on ``eco-14``: SIGNOFF PASS,
                         with ``power-quarter-16``, ``power-idle-16``, the own checks
                         and ``probes-netlist-3``
``signoff-17``           the 1.0 GHz configuration, stopped by the out-of-memory killer
``signoff-18``           the 1.0 GHz configuration on ``eco-14``: SIGNOFF PASS
``eco-15``,              release 1.3's ECO stage with the corrected check, and release
``signoff-19``           1.3's configuration on it: SIGNOFF PASS, ``signoff-10``'s figures
``release-6``            ``signoff run --release`` on the grade
``handoff-11``           the grade's hand-off: 48 late arcs of ``cfg_rdata[6]`` not bounded
``handoff-12``           the hand-off with the tables held monotone in the load; its
                         check fails on a latest-only model (``model-check-fault-6``)
=======================  ==============================================================

What stays open: the general mutant bar at a release (one short, as in
every release); an early timing model just after a drop of OpenSTA's clock
to output between two measured loads, which the tables cannot bound and the
check did not meet on this block; and why OpenSTA's value at a load depends
on what the session timed before. Release 1.3 passes on this commit on its own
database (``signoff-19``). Releases 1.2 and 1.1.1 were not signed off again
on this commit.

Release 1.3
===========

Release 1.3 closes every SRAM clock gate while the core reset is asserted, so
that no macro is clocked with an enable high or unknown through a reset. It
is a functional ECO on release 1.2's signed-off block, and the default block
from this release on (``BLOCK=1.3``). Release 1.2's RTL, testbench, scripts,
sign-off configuration and database stay as released, so ``make BLOCK=1.2``
rebuilds and signs off release 1.2 exactly. What changed:

* RTL, as a patch in ``eco/`` applied to a copy of the repository: each SRAM
  wrapper's clock-gate enable is ``ce & ~rst``, and the transform's
  assertions are judged once a reset has held for three edges. The copy's
  specification and interface specification say what the SRAMs see in a
  reset.
* Tests, as a second patch in ``eco/``: the SRAM check in the four-state reset
  simulation (now also on a final netlist) and in the second testbench's
  checkers, a mid-traffic reset with beats taken at both edges before the
  reset takes effect, and the SRAM wrappers' unit bench.
* ECO stage: ``flow/eco_1_3.tcl`` adds nine AND gates and four reset buffers on
  release 1.2's final database, each in place of one decap filler cell of its
  width with no other cell moved, and ``flow/eco_route.tcl`` routes only the
  29 changed nets, with every other net's wiring held as it was.
  ``flow/eco_check.tcl`` then checks the changed nets against the held wiring
  with the router's own rule engine, and the route is run again around any
  spot that it finds. The cause of release 1.2's non-converging ECO router was
  found (run record "Release 1.3: SRAM reset gate, as an ECO on release 1.2's
  routed block").
* Sign-off: ``signoff/rqt_lane_1_3.toml`` with the same locked limits, a
  ``[frozen]`` table against release 1.2's final database and the ECO's own
  goals. CI applies both patches and runs its lock, design and bench checks,
  and proves the copy's RTL equal to release 1.2's with the core reset held
  released.

What did not change: release 1.2's RTL, testbench, scripts, constraints,
sign-off configuration and database, the outline, pins, placement and clock
tree, and the locked limits.

The patched checks fail on release 1.2's RTL and final netlist
(``sram-reset-miss-1``, ``sram-reset-miss-2``) and pass on the ECO's RTL and
final netlist. The ECO block's whole sign-off run, ``signoff-10``, ends in
**SIGNOFF PASS with nothing pending**: 30 checks pass, ``frozen``, ``goals``
and ``routing`` among them, and every own check passes on the same database.
Its figures are release 1.2's to within a picosecond or 0.1%: setup +28.9 ps
at SS, hold +1.6 ps at FF, 56.71 mW at TT and full load with power ratios of
0.322 and 0.090, clock insertion 275.1 ps and skew 45.0 ps. The first sign-off
run of the ECO, ``signoff-9``, had failed on one routing spot (three
end-of-line keep-out markers on M2 between a rerouted reset-tree net and a
held net, which the ECO's router does not check against held wiring) and on
the four-state check of the final netlist (its flip-flop models took the
first edge of a clock low from time 0 as one from an unknown clock). The ECO
stage now finds such spots itself and routes around them (``eco-9``), and the
models read their clock 1 ps after time 0 (``xstate-models-1``). ``make
handoff`` (``handoff-10``) wrote the 47 views, read each back, and every
timing model bounds the block at every port, mode and corner (80,064 arcs,
closest 0.163 ps); ``make model_check_fault`` still fails the check on a
latest-only model (``model-check-fault-5``). ``signoff run --release`` on the
ECO configuration (``release-5``) fails on the mutant bar alone, 25 of 30
general mutants by the design's own bench against 26, as in every release
since 1.0, and passes everything else.

=======================  ==============================================================
Run                      What it is
=======================  ==============================================================
``sram-reset-miss-1``,   the patched checks on release 1.2's RTL and on its final
``sram-reset-miss-2``    netlist, failing
``equiv-eco-1``          ``make equiv_eco``: the copy's RTL against release 1.2's
``guard-random-1``,      the assertion guard from random starts, and an injected fault
``guard-fault-1``        that still fires an assertion after reset
``sizes-2``              the bench at ``N_MULT`` 24, 40 and 48 on the copy
``router-trial-1``       ``eco-5``'s insertion again, with the router's markers written
``eco-7``,               the first ECO and its sign-off (one routing spot and three
``signoff-7``            slew misses)
``eco-route-trial-1``,   routing trials stopped: clock nets alone held, and 72 nm on
``eco-route-trial-2``    every layer
``eco-8``,               the first ECO stage of this release and its sign-off (one
``signoff-9``            routing spot, and the four-state check of the netlist)
``release-4``,           ``signoff run --release``, ``make handoff`` and
``handoff-9``            ``make model_check_fault`` on ``eco-8``
``eco-route-check-1``    the ECO's routing check on ``eco-8``, finding the spot
``xstate-models-1``      the four-state models' self-test, failing on the old models
``eco-9``                the ECO stage of this release, with its routing rounds
``signoff-10``           ``make -k signoff``: the whole sign-off run of the ECO block,
                         ``power-quarter-10``, ``power-idle-10`` and the own checks
``signoff-8``            release 1.2's configuration on its own database
``release-5``            ``signoff run --release`` on the ECO configuration
``handoff-10``           ``make handoff`` after ``signoff-10``
``model-check-fault-5``  ``make model_check_fault`` after ``handoff-10``
=======================  ==============================================================

Release 1.2 stays buildable and signed off with ``BLOCK=1.2``, and release
1.1.1 with ``BLOCK=1.1.1``: on this commit ``make BLOCK=1.2 eco`` and ``make
BLOCK=1.1.1 eco`` find every stage input of those releases unchanged and
rebuild nothing.

What stays open: the second testbench failing 7 of 13 runs on the final
netlist with Verilator and the project's own models (``probe-drs-1``), where
sign-off's gate-level simulation of the same tests and its equivalence check
pass, so the project's netlist simulation is suspected and not yet shown at
fault, the release bar for mutants and the trial
status of the sizes other than 32.


Release 1.2
===========

Release 1.2 recovers power and area from release 1.1.1's lane after
synthesis. The RTL, the synthesized netlist (byte for byte that of run
``synth-32``), the outline and macro placement, the constraints, the
testbench and the locked limits are release 1.1.1's. The block is rebuilt
from global placement on with the settings of ``flow/config_1_2.mk`` and the
hooks in ``flow/recovery/``, in folders of its own, and it is the default
block from this release on (``BLOCK=1.2``). Its flow and settings are those
of commit 88541ee, and the notes and records land in the commits that
follow. What changed:

* Scan: the chains are ordered by clock-gate copy in the same global-placement
  step that copies the gates, so that a shift hop seldom crosses from one
  gate's tree to another's. Hops across copies fell from 11,451 to 2,125.
* Clock tree: gate trees of ``BUFx6f`` in place of ``BUFx12``, no dummy
  loads, and the trunk one size down. Clock insertion and skew stay within
  their limits (see below).
* Hold repair: the kit's hold cells (``HB*xp67``) are allowed for the hold
  repairs at the tree stage and at global route, and nowhere else. The
  repair margins are unchanged (10 ps at both stages).
* ECO stage: ``flow/eco_1_2.tcl`` mends hold misses by swapping a
  ``BUFx2`` for the pin-compatible ``HB2xp67`` where every routed via still
  lands on a shared pin shape, so no net changes. It counts any cell of
  buffer function as a port buffer. Release 1.1.1 keeps ``flow/eco.tcl``.
* ``make`` takes ``BLOCK`` (1.2 or 1.1.1), and sign-off and every own check
  read the chosen block's database, netlist and parasitics.
* Hand-off: the early timing views give each input the capacitance of its
  pins as min analysis reads it (the low end of each pin's range).

What did not change: the RTL, the netlist that synthesis writes, the
floorplan, the constraints, the sign-off configuration apart from the
folder variable, the locked limits, the testbench and its cases.

The routed block (``route-7`` with its ECO stage ``eco-6``) passes sign-off:
``signoff-6`` ends in SIGNOFF PASS with nothing pending, and the project's own
checks pass on the same database. Against release 1.1.1's ``signoff-5`` it
spends 32.62 mW of standard-cell power at TT and full load against 38.17
(-14.5%), its clock network 7.46 and 2.35 mW at full load and idle
against 12.21 and 3.19, 10.50 and 2.93 mW at quarter load and idle
against 12.53 and 3.78, with 1,709 hold buffers against 6,583 and 17,583.6
against 18,289.1 um2 of cells. Setup at SS is +28.9 ps and hold at FF +1.8
ps (+22.0 and +2.9 ps in release 1.1.1). ``make handoff`` (``handoff-8``)
wrote the 47 views, read each back, and
every timing model bounds the block at every port, mode and corner (80,064
arcs, the closest by 0.163 ps), once the early views took each input pin's
capacitance at the low end of its range: the kit's hold cell at 73 inputs
ranges from 0.43 to 0.71 fF, and with the high end the first run of the
check failed at 42 of them by up to 0.36 ps of hold behind a driver.

=======================  ==============================================================
Run                      What it is
=======================  ==============================================================
``route-7``              detailed route of the block of ``block-1.2-grt``
``eco-4``, ``eco-5``     ECO runs stopped on 73 port buffers held off the site grid and
                         on a router that did not converge
``probe-electrical-1``   ``signoff run --only electrical`` and ``--only slack`` on the
``probe-slack-1``        routed database before its ECO stage
``eco-6``                the ECO stage that swapped two cells and changed no net
``swap-check-1``         ``scripts/hold_swap_landings.tcl`` on three cells
``signoff-6``            ``make BLOCK=1.2 -k signoff RECORD=--record``: the whole
                         sign-off run, ``power-quarter-6``, ``power-idle-6`` and the
                         own checks
``block-files-2``        the same run under ``scripts/check_block_files.sh``
``breakdown-2``          power, cells and area by class from ``signoff-6``'s tables
``handoff-8``            ``make handoff`` after ``signoff-6``, with the early views'
                         capacitance fixed after its first run failed the model check
``model-check-fault-3``  ``make model_check_fault`` after ``handoff-8``
=======================  ==============================================================

Release 1.1.1 stays buildable. On this commit, ``make BLOCK=1.1.1 -k
signoff`` and ``make BLOCK=1.1.1 handoff`` build, sign off and hand off
release 1.1.1's block in ``build/flow``, ``build/signoff`` and
``build/handoff``, with every stage input made of the same files and
strings as at its release. Its hand-off then uses this release's early-view
capacitance (the low end of each pin's range). Its own commit is 42af472,
where the same targets need no ``BLOCK`` and the hand-off is as released.

What stays open: the release bar for mutants and the trial status of the
sizes other than 32, as in release 1.1.1. The release bars were not run on
this database. Hold at FF is met by 1.8 ps, less than release 1.1.1's 2.9
ps, and the ECO stage's router did not converge on a change of four nets
(run record "Release 1.2: power and area recovery, routed and signed off").

Release 1.1.1
=============

Release 1.1.1 replaces the lane's timing models. Release 1.1's models had one
clock-to-output arc for each output, the latest, so a chip that timed hold
with them could miss a hold violation at the receiver, and they covered
functional mode only. The routed block, its RTL, constraints, sign-off
configuration and locked limits do not change, and neither does anything that
sign-off reads. The flow scripts of the hand-off (commits a0e5dbc and fb943ff), the
integration notes and these notes do; the notes and records land in the
commits that follow. What changed:

* ``make handoff`` writes an early and a late view of the model for each mode
  (functional, and scan shift at 100 MHz) and each corner (SS, TT, FF): 12
  Liberty files in place of three. The early view gives each output's
  earliest clock-to-output arc and is read for min analysis, the late view
  the latest and is read for max analysis. Both carry the same setup and hold
  arcs and clock tree paths. Every arc is a table over the clock's slew at the
  lane's pin and the output load or the input's slew.
* The arcs come from the project's own characterization of the final
  database (``flow/handoff/characterize.tcl`` and ``flow/handoff/liberty.py``),
  one OpenROAD session for each mode and corner with only that corner loaded,
  since ``write_timing_model`` gives neither an earliest arc nor tables over
  the clock's slew. ``write_timing_model`` still gives the ports'
  capacitance and the library's units.
* The cause of release 1.1's 5 to 28 ps of pessimism is found and removed:
  ``write_timing_model`` read the constraints' output loads and counted them
  twice, and gave each output pin the capacitance of the lane's own net, which
  a reader adds to the load. The new views carry neither.
* ``make handoff`` checks each model against the block at every port of
  each mode and corner, at three clock slews, four loads from 2 to 10 fF and
  two input slews, and fails unless the model bounds the block on the safe
  side of every arc. ``make model_check_fault`` shows the check failing with
  release 1.1's latest-only model as the early view. Unit tests of the table
  bounds and of the check run in CI.
* The integration notes' Port timing section says which view to read for
  which analysis, gives the check's table, and no longer asks for flat timing
  or 43 ps of added hold margin.

Run ``handoff-6`` is ``make handoff`` from the new flow scripts (commit
a0e5dbc) on the database and sign-off runs of ``signoff-5``, and run
``handoff-7`` the same from commit fb943ff, which also lists ``scan_en``
among the ports without an arc; both gave the figures below. Each wrote 47 views and read each
back, and every model passed its check at every port of both modes at SS, TT
and FF: 80,064 arcs, each on the safe side of the block, the closest by
0.106 ps (the hold of ``scan_in[6]`` behind a ``BUFx4_ASAP7_75t_R`` at SS),
the largest by 14.6 ps (the hold of ``rst_n`` behind that driver, where the
early view leaves the net's wire out). The 19 other views that it writes
uncompressed are byte for byte those of ``handoff-5``. Runs
``model-check-fault-1`` and ``-2`` (``make model_check_fault``, after each)
took release 1.1's model as the early view at SS, and the check failed with
5,836 misses::

    level and decision  clock to output, early  dec_valid    12   7.3   394.155   460.265   -66.110
    scan                hold                    scan_in[0]   55   BUFx4_ASAP7_75t_R/13   158.436   150.198    -8.238
    model check func SS: FAIL (5836 misses)
    model check fault: PASS, the check failed with release 1.1's latest-only model as the early view

Nothing that sign-off reads changed (the RTL, testbench, constraints,
sign-off configuration and the database), so ``signoff-5`` stands and sign-off
was not run again.

=======================  =============================================================
Run                      What it is
=======================  =============================================================
``handoff-6``            ``make handoff`` on the database and sign-off runs of
                         ``signoff-5``, with the new timing models and their check
``model-check-fault-1``  ``make model_check_fault`` after ``handoff-6``
``handoff-7``            the same from commit fb943ff
``model-check-fault-2``  ``make model_check_fault`` after ``handoff-7``
=======================  =============================================================

What stays open: the release bar for mutants, as in release 1.1. At
``N_MULT`` 24 the lane does not meet the requirements' latency of 2,560
cycles, so only 32, 40 and 48 meet every figure of the requirements, and the
sizes other than 32 are trial builds. A ``make signoff`` from an empty build
folder has not been run on this release's commit; the sign-off runs are those
of release 1.1 on the same database, since nothing that sign-off reads
changed. The known weaknesses of release 1.0 below still hold. The run record
"Release 1.1.1: timing models for min and max analysis" gives the runs' lines.

Release 1.1
===========

Release 1.1 makes the transform's multiplier count ``N_MULT`` a parameter of
``rqt_lane`` (24, 32, 40 or 48, with 32 the default) and keeps the released
32-multiplier block. Its RTL is that of commit 1104ca2, and its testbench,
flow and sign-off configuration those of commit d701104. The notes and
records land in the commits that follow. What changed:

* RTL: ``N_MULT`` is a parameter, and any other value stops elaboration. The
  sequencer takes S3's length as a parameter, 741 cycles at 24 and 512 at
  the other sizes, and the admission window follows from it with a floor of
  258 cycles. Nothing else in the RTL changed.
* Testbench: the lane testbench holds each size to the specification's
  cycles and latency, and ``make bench_sizes`` runs it at 24, 40 and 48 in
  CI (run ``sizes-1``). The design's own runs at 32 are unchanged.
* Specification: each size's schedule, latency, lane count and cost, the
  multiplier groups' duties, and a review of the change (rows T1 to T7 of
  the design review).
* Flow: trial builds of other sizes in their own build folders, on outlines
  scaled from their own synthesis (runs ``synth-n24`` to ``place-n48``).
* ``make equiv_release`` proves the RTL at 32 equal to release 1.0's.

What did not change: the netlist, the layout and every hand-off view of the
block, the constraints, the sign-off configuration and the locked limits.
At 32 the new RTL synthesizes to the released netlist byte for byte (run
``synth-32``) and is formally equal to the RTL of commit f464d98 (run
``equiv-1``, 43,478 of 43,478 points). The routed database of release 1.0
therefore stands and was not rebuilt, and it was signed off again from commit
744c2ef: ``signoff-5`` ends in SIGNOFF PASS with every figure of
``signoff-4``, the project's own checks pass with the same figures, and
``signoff/pending`` is empty now that 24 is supported.

The release bars (run ``release-3``, from commit d701104 on the same
database) end as in release 1.0.1, with every check passing but mutants::

    FAIL  mutants      1 of 2 items passed, 1600 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants

The draw and its survivors are those of ``release-2``, since the RTL change
touched none of their lines, and the control draw meets its bar with 17 of
20. ``make handoff`` (``handoff-5``) wrote the 32 views again, each equal to
``handoff-4``'s.

======================  ==============================================================
Run                     What it is
======================  ==============================================================
``synth-32``            synthesis of the new RTL at 32, compared with the released
                        netlist
``equiv-1``             ``make equiv_release``, and ``equiv-fault-1`` its fault run
``sizes-1``             ``make bench_sizes``
``synth-n24`` to        trial synthesis at 24, 40 and 48, and placement with the clock
``place-n48``           tree at 24 and 48
``signoff-5``           ``make -k signoff`` on the standing database: the whole sign-off
                        run, ``power-quarter-5``, ``power-idle-5`` and the own checks
``release-3``           ``signoff run signoff/rqt_lane.toml --release`` on the same
                        database
``handoff-5``           ``make handoff`` after ``release-3``
======================  ==============================================================

What stays open: the release bar for mutants, as in release 1.0.1. At
``N_MULT`` 24 the lane does not meet the requirements' latency of 2,560
cycles (2,598 at an idle lane), and no slot length can mend that, so only
32, 40 and 48 meet every figure of the requirements. The sizes other than 32
are trial builds, not routed or signed off. The known weaknesses of release
1.0 below still hold. The run record "Release 1.1: the lane at every
transform size" gives the runs' lines.

Release 1.0.1
=============

Release 1.0.1 is the same routed block as release 1.0 (run ``route-6`` after
its ECO stage, RTL of commit f464d98), with the testbench, flow and sign-off
configuration of commit 2ccafbb. It changes no RTL, layout, constraint or
sign-off limit. The notes and records land in the commits that follow.
What changed:

* The checkers bound into the clock gates and ``u_drs`` run in every run of
  the testbench as its second bench, and ``make check_checkers`` shows each
  one failing on an injected fault (run ``checker-faults-1``). They could not
  join the design's own testbench, because sign-off's design check refuses a
  testbench that reaches inside the design.
* ``make handoff`` times the scan enable at every scan flip-flop and
  clock-gate test pin at SS and FF, and the integration notes give the tester
  its window: ``scan_en`` must change no earlier than 47.1 ps after the last
  shift edge and no later than 650.1 ps before the capture edge (run
  ``handoff-4``). That window leaves out the enables of the always-on clock
  gates, which ``scan_en`` drives through an inverter and which that run did
  not read; hand-offs read them from ``handoff-18`` (release 1.5) on.
* Run ``rebuild-1`` built the release 1.0 commit (a170ce1) from a clean clone
  with an empty build folder, and reproduced every figure of the README's
  table of targets with SIGNOFF PASS.

The release bars were run again from commit 2ccafbb on the released
database (run ``release-2``). Every check passes with the figures of
``signoff-4`` but mutants, as in ``release-1``::

    FAIL  mutants      1 of 2 items passed, 1895 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants

The design's own testbench still catches 25 of the 30 general mutants
against 26 (control: 17 of 20, which meets its bar). The two that the
checkers catch change no output, one only power and one entries that are
never read again, and sign-off's proof stopped without an answer on them and
on the other three survivors. Release 1.0.1 goes out with the bar missed by
one. The run record "Release 1.0.1: the checkers, the scan enable's timing
and a clean build" gives each survivor and the attempts made.

======================  ==============================================================
Run                     What it is
======================  ==============================================================
``rebuild-1``           ``make -k signoff`` and ``make handoff`` from a clean clone of
                        a170ce1 with an empty build folder
``function-4``          the function checks of CI (bench, coverage, mutants) with the
                        second bench in every run
``checker-faults-1``    ``make check_checkers``
``release-2``           ``signoff run signoff/rqt_lane.toml --release`` on the released
                        database
``handoff-4``           ``make handoff`` after ``release-2``, with the scan enable's
                        timing
======================  ==============================================================

What stays open: the release bar for mutants (above), and ``N_MULT`` 24,
which is not supported. The known weaknesses of release 1.0 below still
hold; detailed routing took 42.4 GB in ``rebuild-1``.

Release 1.0
===========

Release 1.0 of ``rqt_lane`` is the routed block of run ``route-6`` after its
ECO stage (flow variant ``eco``), built from the RTL of commit f464d98 with
the testbench, flow and sign-off configuration of commit b4d59a2. The
release notes and records land in the commits that follow it, which change
no source, testbench, flow script or sign-off setting.

The block is signed off: its whole sign-off run ``signoff-4`` ends in
SIGNOFF PASS with nothing pending, and the project's own checks pass on the
same database. The sign-off command's release bars were then run on the same
database (``signoff run signoff/rqt_lane.toml --release``, run
``release-1``) and end in SIGNOFF FAIL on one check::

    FAIL  mutants      1 of 2 items passed, 2071 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqt_lane (not signed off): 28 passed; failed: mutants

At a release only the design's own testbench counts for mutants, and it
catches 25 of the 30 general mutants against 26 (control: 16 of 20, which
meets the bar). Release 1.0 goes out with that bar missed, as listed below.

Runs behind the release
-----------------------

===================  ==================================================================
Run                  What it is
===================  ==================================================================
``route-6``          placement, clock tree, global and detailed route, final views
``eco-3``            the ECO stage on the routed block (no net changed)
``signoff-4``        the whole sign-off run on the ECO result, with its record in
                     ``runs/signoff.csv``
``power-quarter-4``  quarter-load power at TT on the same database
``power-idle-4``     idle power at TT on the same database
``handoff-3``        ``make handoff`` on the same database and sign-off runs
``release-1``        ``signoff run signoff/rqt_lane.toml --release`` on the same database
``function-3``       the function checks of CI (bench, coverage, mutants)
===================  ==================================================================

The runs come from one ``make -k signoff`` and one ``make handoff`` in a
build folder whose synthesis and floorplan databases were kept from earlier
runs of the same RTL, since their inputs matched by content. Placement and
every later stage ran afresh. Run ``rebuild-1`` later built the release
commit from an empty build folder and gave the same figures (see Release
1.0.1).

What is delivered
-----------------

* The RTL, the reference model, the top-level testbench with its bound
  checkers, unit benches and vectors.
* Constraints for the functional and shift modes, and the sign-off
  configuration with the locked limits.
* The flow from synthesis to the ECO stage: the frozen floorplan, supply
  grid, scan swap and stitching, scan-enable tree, clock-gate splitting, the
  clock trunk, routing and the ECO stage.
* The hand-off views that ``make handoff`` builds from the released database
  (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, and the
  three power reports with their activity), and the integration notes.
  None of the views is committed.

What is signed off
------------------

Run ``signoff-4`` ends in SIGNOFF PASS with nothing pending: all 28 checks
that apply to the block pass, among them the testbench on the RTL and both
netlists, coverage, mutants at the normal bars, equivalence, crossings, setup
and hold in both modes at SS, TT and FF (worst +22.0 ps setup at SS and
+2.9 ps hold at FF), port skew, slew, capacitance and fanout, netlist
structure, DRC, LVS, the supply grid and static drop (1.16%). The project's
own checks pass on the same database: clock insertion 287.8 ps and skew
40.9 ps at SS, idle and quarter-load power ratios of 0.099 and 0.328, the
frozen outline, the SLVT share, routing layers and supply pins, scan shift
through all eight chains and the four-state reset check. ``make handoff``
(``handoff-3``) wrote every view and read each one back.

What is open
------------

* ``N_MULT`` 24 is not supported. It would need S3 to last about 740 cycles,
  and the sequencer runs fixed 512-cycle slots.
* The release bar for mutants, missed by one (above, and the first known
  weakness).
* A ``make signoff`` from an empty build folder had not been run on this
  commit at its release. Run ``rebuild-1`` has since closed that.

Known weaknesses
----------------

* At a release only the design's own testbench counts for mutants, and it
  catches 25 of the 30 general mutants against a bar of 26 (83.3%). The
  checkers bound into the clock gates and ``u_drs`` catch two more, but they
  run as a second testbench. Each of the other five survivors was studied
  and reaches no output under any input that was found (one only changes
  power, one rewrites entries that are never read again, two are redundant
  terms of busy signals, one adds loads that are overwritten or repeat what
  a bank holds). The record of the fourth closure pass lists them.
* The SRAMs are the kit's abstract views with typical timing only, so every
  SRAM path, the SRAM power, the IR drop's SRAM share and LVS at the macros
  are estimates.
* For about 17 cycles of the power-up reset five SRAMs are enabled for
  reading at an unknown address. The stores are written before they are
  read, so nothing uses the data.
* A few immediate assertions in the transform are not guarded against
  unknown state before the first reset. Two in ``rqt_xform_rowload`` fire
  from a random start before the reset synchronizer asserts.
* Hold at FF is met by 2.9 ps, the smallest margin of the block.
* Detailed routing needs 41.6 GB of the machine's 47 at 8 threads, and the
  ECO stage's router would need as much if a repair changed a net. Nothing
  large may run beside either.

Shift mode: the always-on clock gates and the endpoints that went untimed
=========================================================================

What was seen
-------------

Sign-off's shift tables of ``timing-derate-3`` (release 1.5's block, the
constraints with the SRAM check derate) gave no setup and no hold slack for
714 endpoints that its functional tables time: the data and scan inputs of
229 registers, 291 clock-gate enables, the chip and write enables of
``u_rb0``, ``u_rb1``, ``u_tb0`` and ``u_tb1``, and the outputs
``dec_valid``, ``lvl_valid`` and ``res_ready``. Its ``constrained`` check
found no unclocked register and no unconstrained endpoint in shift mode. The
run record of the macro check derate gives how the gap was found
(section Endpoints that sign-off's shift tables leave out).

The cause
---------

The always-on clock gates (28 cells after the clock tree's cloning, one or
more in each unit) take the inverted shift enable as their enable. Shift
mode's case value on ``scan_en`` holds their ENA at 0 and their SE at 1. By
the ``ICGx1`` view's state table (row ``L L H : - : H``) the gate then passes
the clock.

An own OpenROAD session on release 1.5's final database at SS, with the cell
views that sign-off's SS session lists (its copies of the sequential views,
in which the clock gate's conditional CLK to GCLK arc is unconditional) and
each mode's constraints as they were, without parasitics, since only logic
values, arcs and the presence of arrivals were read, showed:

- ``sta::pin_sim_logic_value`` gives 0 at the GCLK of each of the 28 gates,
  with ENA 0 and SE 1. In functional mode (ENA 1, SE 0) it gives X, and it
  gives X at every other gate in both modes (ENA unknown, SE 1 in shift).
  As these values show, OpenSTA takes a clock gate's output as 0 when its
  enable pin is 0, whatever its test enable.
- ``report_disabled_edges`` lists, in shift mode only, both unconditioned
  CLK to GCLK arcs of each of the 28 gates, and the clock buffers behind
  them, as disabled by a constant.
- ``report_arrival`` gives the gates' CLK pins both clock edges, and their
  GCLK and the clock pins of the registers behind them none (for example
  ``u_in.ce[0]``: 135.09 ps rising in functional mode, nothing in shift).
- ``check_setup`` in the same session counts 45 unclocked register clock
  pins, the unused spare flip-flops' tied clocks, and not these.

So the registers behind the 28 gates had no clock edge in shift mode. The
timer gave their data and scan inputs no check and the paths that they
launch no start: the other scan inputs of their chains' hops, the clock-gate
enables and the SRAM enables that they drive, and the three outputs. This is
the rule that left the 714 endpoints out; a case value that holds a clock
gate's enable at 0 while its test enable opens it is where it occurs.

The change
----------

Commit e4738f6 gives the always-on gates' ENA the case value 1 in the shift
constraints (``set_case_analysis 1`` on ``*icg_always.u_cell*/ENA``). With SE
at 1 the gate's output is the clock whether ENA is 0 or 1, and the cell has
no check on ENA that is active with SE at 1, so no path of the mode is added
or removed; only the timer's constant goes. The timer warns, once for each
gate, that the propagated value 0 differs from the case value 1
(STA-1521).

The functional constraints need no change: there the always-on gates' ENA is
1 and their SE 0, and the timer passes the clock (below).

The two own checks
------------------

``scripts/clock_constants.py`` (``make check_clock_constants``, one of
release 1.5's own checks, and ``make clock_constants_early`` in CI on the
placed database) reads each constraint file in an OpenROAD session of its
own and fails when the file holds any register clock pin or clock gate's CLK
or GCLK constant that the netlist alone does not.

* ``clock-constants-1`` (release 1.5's final database): 18,974 clock pins; 45
  constant in the netlist alone (the unused spare flip-flops); none held by
  ``rqt_lane.func.sdc``, ``rqt_lane_1143.func.sdc`` or the new
  ``rqt_lane.shift.sdc``. The shift file without the gates' case value, as
  the check's fault run makes it, holds 211 pins constant behind the 28
  gates and fails. On the grade's placed database (``clock-constants-2``,
  as CI runs it): 18,928 clock pins, none held; 210 without the case value.

``scripts/endpoint_cover.py`` (``make endpoint_cover``) lists every timing
endpoint of the netlist (each instance pin whose cell view has a setup,
hold, recovery or removal check, and each output) that a sign-off run's
tables leave out, by mode and cause. It reads the tables as data and judges
no slack.

* ``endpoint-cover-1`` on ``timing-derate-3`` (the old shift file): 56,442
  endpoints. Functional mode times 37,617 and leaves out only the 18,596 SE
  pins (scan flip-flops and clock gates; each mode's case value holds them
  constant), the 28 always-on gates' ENA (constant) and 201 pins driven by
  tie cells. Shift mode leaves out those and 714 more, which the script
  lists and fails on: 200 data and 212 scan inputs, 291 clock-gate enables,
  the eight SRAM enables and the three outputs.
* ``endpoint-cover-2`` on ``timing-shift-1`` (the new shift file, timing
  group alone, below): shift mode leaves out one more endpoint than
  functional mode, the data input of the core reset synchronizer's first
  stage, which the ``rst_n`` bound below now times.

Runs on release 1.5's block
---------------------------

``timing-shift-1``: ``signoff run signoff/rqt_lane_1_5.toml --only timing
-j 8`` with the new case value. The slack check passed (36 of 36), and 713
more endpoints were timed (75,233 against 74,520). The closest of the 714
endpoints, every slack in ps:

======  ==============================  ===================================
Corner  Setup                           Hold
======  ==============================  ===================================
SS      +697.852 (``u_seq.u_regs``      +29.914 (``u_loada.slot_cycle[1]``
        ``.file_gate_en``, D)           SI)
TT      +936.656                        +17.831 (the same SI)
FF      +1075.086                       +5.388 (``u_rb0/ce_in``, from
                                        ``u_in.ce[0]``)
======  ==============================  ===================================

The outputs ``dec_valid``, ``lvl_valid`` and ``res_ready`` have output hold
+61.704 ps or more (FF) and output setup above 5.7 ns. Every one of the 714
is above 0, so no repair was needed.

``constrained`` failed once in that run: ``1 inputs have no
set_input_delay: rst_n`` in shift mode. With the clock back, the core reset
synchronizer's first stage is clocked, and the scan flip-flop's view keeps
an unconditioned setup and hold check on its data input with SE at 1, so
``rst_n`` now reaches a timed pin in shift mode. The shift constraints said
it reached none. The same commit bounds it as the functional constraints do
(``set_max_delay 875 -ignore_clock_latency``, hold dropped, which the
synchronizer covers).

Release 1.5 signed off with every endpoint timed
------------------------------------------------

``signoff-28`` (the whole run of ``signoff/rqt_lane_1_5.toml`` on commit
e4738f6's constraints; the run record of the macro check derate gives its
verdict and figures) passes every check of the timing group, ``constrained``
(19 of 19), ``exceptions`` and ``sdc`` among them. It times 75,234
endpoints, 714 more than ``signoff-26``, with 17 exceptions (15 before: the
gates' case value and the ``rst_n`` bound).

``endpoint-cover-3`` on its tables: both modes time the same 37,617 of the
netlist's 56,442 endpoints. Each leaves out only the 18,596 SE pins, the 28
always-on gates' ENA pins, which each mode holds constant, and the 201 pins
driven by tie cells. Of the 714, 711 registers' and SRAM inputs and the
three outputs have setup slack in every corner, and all but the core reset
synchronizer's data input (hold dropped, as in functional mode) have hold
slack. The closest, in ps:

======  ==============================  ===================================
Corner  Setup                           Hold
======  ==============================  ===================================
SS      +697.852 (``u_seq.u_regs``      +29.914 (``u_loada.slot_cycle[1]``
        ``.file_gate_en``, D)           SI)
TT      +805.475 (``u_rst_core.meta``   +17.831 (the same SI)
        D, from ``rst_n``)
FF      +820.091 (the same D)           +5.388 (``u_rb0/ce_in``, from
                                        ``u_in.ce[0]``)
======  ==============================  ===================================

The closest hold from a core input among them is ``lvl_ready`` to
``u_out.lvl_valid``, +38.2 ps at SS and +13.4 ps at FF; the outputs have
output hold +61.704 ps or more and output setup above 5.7 ns. None is below
0, so no repair and no ECO was needed, and the block is the one that
``signoff-26`` judged.

Hand-off and own checks
-----------------------

The hand-off's characterization does not read the constraint files: it
sets each mode's clocks and case value itself (``flow/handoff/port_timing.tcl``),
so its shift-mode sessions had stopped the clock at the always-on gates too,
and the shift views of the earlier hand-offs lack the arcs of
``res_ready``, ``dec_valid``, ``lvl_valid``, ``dec_ready`` and ``rst_n``
(the integration notes gave them as held or blocked in shift mode). Commit
16af7ef gives those enables 1 there as well. The scan enable's timing
(``flow/handoff/scan_enable.tcl``) frees them with ``scan_en``, since held
at 1 they turn off the gates' check on SE, and since commit 11d3cfc it also
reads them as test pins: ``scan_en`` drives them through an inverter, so
they change with it between the last shift edge and capture, and no run had
timed them.

``handoff-18`` (``make HANDOFF_JOBS=4 handoff`` on ``signoff-28`` and
``signoff-29``): 48 views, each read back, and every model bounds the block
in both modes at SS, TT and FF. Each mode and corner has 13,464 arcs at 27
points, and in shift mode, as in functional mode, only ``cfg_wdata[31:12]``
and ``scan_en`` have no arc. The scan enable reaches 18,624 test pins, the
28 enables among them, and one of them sets the latest change::

    scan_enable SS: 18624 pins (SE of 18272 scan flip-flops and 324 clock gates, ENA of 28 always-on clock gates; 45 unused spare flip-flops left out), arrival 273.3 to 802.7 ps
    scan_enable SS: setup slack 9277.3 ps in a 10000 ps period, so scan_en must change 722.7 ps before the capture edge
    scan_enable FF: hold slack -22.8 ps, so scan_en may change 22.8 ps after the last shift edge at the earliest

The latest is ``u_xform.u_icg_always.u_cell_1/ENA`` (arrival 789.9 ps at
SS); without the 28 enables the SE pins alone give 673.7 ps, the figure of
``handoff-17``.

``own-checks-17`` (every own check of release 1.5, beside ``signoff-29``)
passes, ``check_clock_constants`` among them (``clock-constants-1``'s
figures). ``macro-checks-5`` gives ``macro-checks-4``'s figures and now finds
every shift-mode slack of the 608 SRAM pins in sign-off's tables.

Release 1.4.1 signed off again
------------------------------

Release 1.4.1 shares the shift constraints, the always-on gates and the
SRAM check derate, and its last sign-off (``signoff-20``, ``signoff-21``)
had left the registers behind those gates untimed in shift mode and judged
the macro inputs against 50 ps checks. Its database (``eco-16``, in the
build folder since ``rebuild-2``) was signed off again with the
repository's constraints, with no change to the layout:

- ``signoff-30`` (``signoff run signoff/rqt_lane_1_4_1.toml -j 8 --record``,
  48 minutes) ends in SIGNOFF PASS, 29 checks, nothing pending. Setup +7.858
  ps at SS, hold +4.159 ps at FF at ``u_out.u_ls3.u_macro/addr_in[2]``
  against the 55 ps check (+7.764 ps in ``signoff-20``), 64.66 mW, 17
  exceptions, 75,230 timed endpoints (74,518 in ``signoff-20``: 712 more,
  the count that ``timing-derate-1`` found missing on release 1.4's block).
- ``signoff-31`` (``signoff/rqt_lane_1_4_1_1000.toml``, 49 minutes): SIGNOFF
  PASS, 28 checks, setup +132.86 ps, hold +4.159 ps, 56.77 mW.
- Its synthesized netlist, which the size and equiv checks read, was made
  again first (``make eco_synth_1_4_1``, 4 minutes).

``runs/signoff.csv`` holds the new figures under ``rqt_lane_1_4_1`` and
``rqt_lane_1_4_1_1000``::

    figures: ... power_mw=64.658 period_ns=0.875 setup_slack_ns=0.007858 hold_slack_ns=0.004159
             timed_endpoints=75230 exceptions=17 excepted_endpoints=2628 max_delays_ns=7.375
    SIGNOFF PASS rqt_lane_1_4_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks that read the constraints or the new runs, on the same
database:

- ``endpoint-cover-5`` (the commands of ``make BLOCK=1.4.1 endpoint_cover``):
  both modes of both runs time 37,615 of the netlist's 56,442 endpoints and
  leave out only the 18,595 SE pins, the 28 always-on gates' ENA pins and
  204 tie-driven pins. PASS.
- ``clock-constants-3`` (``make BLOCK=1.4.1 FINAL_TARGET= check_clock_constants``):
  none of 18,974 clock pins held constant by the three constraint files (46
  constant in the netlist alone, the unused spare flip-flops' tied clocks);
  the fault run holds 210 and fails as it must.
- ``macro-checks-6`` (``make BLOCK=1.4.1 macro_checks``, 25 minutes): 608
  pins timed and 57 tied in every file and corner, every pin 5.000 ps closer
  (-4.998 to -5.001) than with 50 ps checks, the worst setup +324.885 ps (SS,
  875 ps) and hold +4.159 ps (FF, ``u_ls3/addr_in[2]``), none below 0; its
  slacks equal sign-off's tables to 0.001 ps in both modes under both
  limits, with none absent from them.
- ``power-quarter-30`` and ``power-idle-30`` (``signoff run --only power``
  with the quarter and idle workloads; the hand-off reads them): ratios 0.320
  and 0.087, standard cells 37.27 mW at full load (``make BLOCK=1.4.1
  check_power_ratio``).

``handoff-19`` (``make BLOCK=1.4.1 HANDOFF_JOBS=4 handoff`` on
``signoff-30`` and its power runs, 55 minutes beside CI and
``macro-checks-6``) wrote release 1.4.1's 48 views again into
``build/handoff-1.4.1``, each read back; every timing model bounds the
block in both modes at SS, TT and FF (13,464 arcs at 27 points in each
mode and corner, ``cfg_wdata[31:12]`` and ``scan_en`` without an arc, as
in release 1.5). The scan enable reaches 18,623 test pins (SE of 18,271
scan flip-flops and 324 clock gates, ENA of the 28 always-on gates; the 46
unused spare flip-flops left out)::

    scan_enable SS: setup slack 9277.2 ps in a 10000 ps period, so scan_en must change 722.8 ps before the capture edge
    scan_enable FF: hold slack -22.8 ps, so scan_en may change 22.8 ps after the last shift edge at the earliest

``handoff-15``'s views, which lacked the shift arcs of ``res_ready``,
``dec_valid``, ``lvl_valid``, ``dec_ready`` and ``rst_n`` and a scan-enable
window with the always-on gates' enables, are replaced.

- ``own-checks-18`` (``make -k BLOCK=1.4.1 FINAL_TARGET= check_clock_tree
  check_vt check_layers check_spares``, 2 minutes): insertion 274.9 ps and
  skew 42.7 ps on ``clk`` at SS, SLVT 3.427%, routing and supply layers, 46
  spare clusters with every cell within 24.98 um; all pass.

The outline, scan-shift and four-state checks were not run again: they read
the floorplan, the final netlist and the RTL, which are those that they
judged before (``FINAL_TARGET=`` keeps make from revisiting the ECO stage's
inputs, whose databases are ``rebuild-2``'s).

What was not done
-----------------

The functional mode was checked against the netlist's endpoints on releases
1.5 and 1.4.1 alone. Releases 1.4 and 1.3 share the shift constraints and
the always-on gates (release 1.4's block left out 712 endpoints,
``timing-derate-1``); they were not signed off again with the change.

``release-9`` (``signoff run --release`` on the same database and
constraints) fails, as ``release-8`` did, on the general mutant bar (25 of 30
by the design's own bench, survivors 10, 12, 13, 16 and 18, as in
``release-6``) and on the goals, since a ``tool:`` row does not stand at a
release; its 28 other checks pass, ``record`` among them (20 of 20 against
the figures that ``signoff-28`` wrote).

The SRAM macros' setup and hold checks derated
==============================================

The constraints of all three modes (functional at 1.0 GHz, functional at
875 ps, shift) said that the SRAM macros get twice the margin, since their
views are typical only, and set::

    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

``-cell_delay`` scales delay arcs alone. The macro views have one delay arc
(``clk`` to ``rd_out``) and a 50 ps setup and 50 ps hold check at every
input pin (``addr_in``, ``ce_in``, ``we_in``, ``wd_in``), which only
``-cell_check`` scales, so the doubled margin reached the read data alone:
every macro input was judged against the typical 50 ps at SS and FF.
Sign-off's ``sdc`` check takes a delay derate on the macros as the 10% that
it asks of a typical-only view, so no check showed the gap.

The change
----------

Commit b5c3df7 adds to the three files::

    set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

Early and late are both 1.10, since an early check derate below 1 would
shorten the hold check: the 50 ps setup and hold checks count as 55 ps.

Every block up to release 1.5 was implemented with the constraints before
the change, and each implementation stage reads them (synthesis, the stages'
``flow/stage.tcl``, which takes the derates again at every stage, and the ECO
stages). So that those stages neither run again nor give another block, they
read the constraints with ``eco/sram_check_derate.patch`` taken back, made
by ``make`` in ``build/constraints-built`` (the three files there equal
commit 62485ed's byte for byte); sign-off, the own checks, the hand-off and
the measurement below read the repository's.

The block rebuilt on a new machine
----------------------------------

The build folder was empty on this machine. ``make eco_1_5`` (``rebuild-2``)
rebuilt release 1.5 from committed files at the recorded thread counts (8,
detailed route 8, ECO stages 8), with the implementation stages reading the
constraints as built. Synthesis gave release 1.4's netlist and database byte
for byte (``1_2_yosys.v`` 9750b7a9e4d3..., ``1_synth.odb`` 9c03976a3050...,
as in ``synth-base-2``). The repair after the clock tree ended at +10.118 ps
(``grade-1``: +10.1 ps), and detailed route left 28,538 markers after its
first pass, then 3,368, 2,136, 70, 5, 4, 4 and 0, ``route-8``'s counts pass
for pass. On this machine (15 cores at 2.0 GHz) detailed route took about
4 hours 20 minutes against ``route-8``'s 1 hour 50 minutes, at up to
40.7 GB. The ECO stages of releases 1.4, 1.4.1 and 1.5 come next; until
they end, release 1.5's database does not exist here, and nothing below was
measured on the block.

The derate on a small design
----------------------------

``scripts/macro_checks.py`` times every macro input pin with each
constraint file given, one corner a session on sign-off's parasitics, and
reports each pin's worst setup and hold slack, required time and check, with
the timer's own report of the worst path to a macro pin.
``scripts/macro_checks_probe.py`` runs it on one ``fakeram_256x64`` whose
every input is driven by its own ``DFFHQNx1_ASAP7_75t_L`` at 1.0 ns, with
1 fF of wire on every net, using a constraint file's derates with and
without its check derate. ``macro-checks-probe-1`` (``make
macro_checks_probe``) passed on all three constraint files: all 74 inputs
at SS, TT and FF show 50 ps checks (950 and 50 ps required) without the
check derate and 55 ps (945 and 55 ps) with it. The timer's own lines for
the functional file at FF::

                      1000.000 1000.000   clock clk (rise edge)
                       -55.000  945.055   library setup time
                                945.055   data required time
    ...
                        55.000   55.066   library hold time
                                 55.066   data required time

(The clock reaches the macro through 1 ohm of wire, 0.055 to 0.066 ps.)
The probe fails where it must (``macro-checks-probe-2``): on the
constraints as built it stops, finding no check derate; with the early check
derate at 0.90 it finds the hold check shortened to 45 ps (45.06 ps
required), as an early check derate below 1 must; told to expect
50 ps of the derated file it counts 6 misses; and ``make
macro_checks_probe`` stops on a copy of the shift constraints with the two
lines removed.

Release 1.4's block timed with the derate
-----------------------------------------

``rebuild-2`` went on from its stamps in a second session: release 1.4's
final stage, then its ECO stage, which repeated ``eco-14`` (43 hold cells
at the macro pins, 84 nets routed, one marker with a changed net after the
first round and none after the second), then release 1.4.1's (131 nets,
eight markers with a changed net after the first round and none after the
second, as ``eco-16``) and release 1.5's (18 nets routed and 19 rewired, no
marker after the first round, as ``eco-21``). Release 1.5's final netlist is
``eco-20``'s and ``eco-21``'s byte for byte (sha256 ``874b9ffe7590...``).
This second part took 4 hours 53 minutes. While release 1.4.1's stage
ran, the derated constraints were read on release 1.4's rebuilt block, the
database from which releases 1.4.1 and 1.5 differ only in spare cells,
revision cells and the wiring of their ECO nets; none of the 144 nets that
their ECO stages route (131 and 18, five of them in both) is on a macro pin, clock
pins included (counted on release 1.4.1's rebuilt database against the
stages' lists of routed nets). Nets beside them can see other coupling.

Sign-off's timing group on that database, ``signoff run
signoff/rqt_lane_1143.toml -D variant=eco --only timing`` (``timing-derate-1``,
875 ps) and the same with ``signoff/rqt_lane_1143_1000.toml``
(``timing-derate-2``, the 1.0 GHz limits), passed all eight checks of the
group in both, with SIGNOFF PARTIAL as a partial run must give::

    figures: period_ns=0.875 setup_slack_ns=0.007863 hold_slack_ns=0.00418 ...
    figures: period_ns=1 setup_slack_ns=0.13286 hold_slack_ns=0.00418 ...

The block's worst hold is now a macro pin, ``u_out.u_ls0.u_macro/wd_in[56]``
at FF, +4.18 ps against the +7.8 ps of the released sign-off (which was a
register path and is unchanged); setup is unchanged.

``make BLOCK=1.4 macro_checks`` timed the 608 timed SRAM inputs in each
mode with the constraints as built and as now. Its first run
(``macro-checks-1``) stopped, as it must when it cannot time a pin: of the
665 macro inputs, 65 had no setup and hold check. 57 of them are driven by
tie cells (unused address and data bits), which the script now lists as
tied. The other 8 are the chip and write enables of ``u_rb0``, ``u_rb1``,
``u_tb0`` and ``u_tb1``, whose registers sit behind the input unit's and
the transform's always-on clock gates: the shift enable's case value holds
each always-on gate's enable (the inverted shift enable) or its test enable
at 1, and OpenSTA then passes no clock edge through the gate. Leaving the
shift enable free, as the flow does (``macro-checks-2``), timed them and
gave sign-off's functional slacks at every pin; the script now moves the
case value from the port to the scan flip-flops' SE pins instead
(``--free-gates``), which keeps each flip-flop's data or scan input as in
the mode. ``macro-checks-3`` on release 1.4's block, every slack in ps:

========================  ==========  ======================  ===================
File, corner              Check       Built (50 ps)           Derated (55 ps)
========================  ==========  ======================  ===================
func 875 ps, SS           setup       +329.633 (1030.436)     +324.633 (1025.436)
func 875 ps, FF           hold        +9.180 (227.239)        +4.180 (232.239)
func 1.0 GHz, SS          setup       +454.633 (1155.436)     +449.633 (1150.436)
func 1.0 GHz, FF          hold        +9.180                  +4.180
shift, SS                 setup       +9454.633               +9449.633
shift, FF                 hold        +9.180                  +4.180
========================  ==========  ======================  ===================

(required times in brackets). The worst setup pin is
``u_out.u_ls2.u_macro/wd_in[2]`` from ``u_out.store_wdata[2]``, the worst
hold pin ``u_out.u_ls0.u_macro/wd_in[56]`` from ``u_out.store_wdata[56]``;
TT lies between (+475.526 ps setup and +26.216 ps hold, derated, at
875 ps). Every one of the 608 pins moves by -5.000 ps (-4.998 to -5.001)
in setup and hold at every corner, in every file, and none is below 0. The
timer's own lines at the worst hold pin, FF, derated::

                        55.000  232.239   library hold time
                                232.239   data required time
                                -236.419  data arrival time
                                  4.180   slack (MET)

In the functional files the script's 1,216 slacks at each corner equal
sign-off's tables of ``timing-derate-1`` and ``timing-derate-2`` to
0.001 ps. In the shift file 1,200 equal sign-off's; the other 16, the
eight pins behind the always-on gates, are not in sign-off's shift tables
at all (next section), and the script's figures for them are the
functional ones (hold +5.329 ps at FF for ``u_rb0/ce_in``, the closest).

So the derate is met on release 1.4's block without a repair, with 4.18 ps
of hold left at the closest macro pin.

Release 1.5's block timed with the derate
-----------------------------------------

Once release 1.5's ECO stage had been rebuilt, sign-off's timing group ran
on it with the repository's constraints, ``signoff/rqt_lane_1_5.toml``
(``timing-derate-3``, 875 ps) and ``signoff/rqt_lane_1_5_1000.toml``
(``timing-derate-4``, the 1.0 GHz limits), each ``--only timing`` at 6
threads, 14 minutes. All eight checks of the group passed in both::

    figures: period_ns=0.875 setup_slack_ns=0.007858 hold_slack_ns=0.004173 timed_endpoints=74520 ...
    figures: period_ns=1 setup_slack_ns=0.13286 hold_slack_ns=0.004173 timed_endpoints=74520 ...

``make macro_checks`` (``macro-checks-4``) on the same database and
sign-off's parasitics, every slack in ps, required times in brackets:

========================  ==========  ======================  ===================
File, corner              Check       Built (50 ps)           Derated (55 ps)
========================  ==========  ======================  ===================
func 875 ps, SS           setup       +329.894 (1030.711)     +324.894 (1025.711)
func 875 ps, FF           hold        +9.173 (227.257)        +4.173 (232.257)
func 1.0 GHz, SS          setup       +454.894                +449.894 (1150.711)
func 1.0 GHz, FF          hold        +9.173                  +4.173
shift, SS                 setup       +9454.894               +9449.894
shift, FF                 hold        +9.173                  +4.173
========================  ==========  ======================  ===================

The pins are release 1.4's (``u_ls2/wd_in[2]`` for setup, ``u_ls0/wd_in[56]``
for hold); 608 pins timed and 57 tied in every file and corner; every pin
moves by -5.000 ps (-4.998 to -5.001); none is below 0. The timer's lines
at the worst hold pin, FF, derated::

                        55.000  232.257   library hold time
                                232.257   data required time
                               -236.429   data arrival time
                                  4.173   slack (MET)

The script's functional slacks equal sign-off's tables to 0.001 ps (1,216 a
corner, both limits); in shift mode 1,200 equal and the same 16 are absent
from sign-off's tables (``u_rb0/ce_in`` hold +5.388 ps at FF, the closest).
Sign-off's shift tables of ``timing-derate-3`` leave out 714 endpoints, the
712 of release 1.4 and the data and scan inputs of ``spare_13_dff_0``, the
spare flip-flop that holds ``rst_last``.

The derate is met on release 1.5 without a repair: setup +7.858 ps
(``signoff-26``: +7.9 ps) and hold +4.173 ps at FF, at a
macro pin. This is the timing group alone. The whole sign-off of release
1.5 with the derate (both configurations, with their ``tool:`` rows tried
again), its power runs, own checks and hand-off views were not run in this
session.

Endpoints that sign-off's shift tables leave out
------------------------------------------------

Sign-off's shift tables of ``timing-derate-1`` at SS give no slack for 712
endpoints that its functional tables time: the data and scan inputs of 228
registers (199 data, 211 scan), 291 clock-gate enables, the eight SRAM
enables above and the outputs ``dec_valid``, ``lvl_valid`` and
``res_ready`` (none the other way). Most of those registers sit behind the
always-on gates of the transform and the sequencer, where the shift mode's
case value holds each gate's enable at 0 and its test enable at 1; other
registers behind always-on gates held the same way are timed, and which
rule leaves these out was not found. The same run's ``constrained`` check
reports, for shift mode, no register clock pin without a clock and no
unconstrained endpoint. So the shift mode's timing of those endpoints is
not judged by sign-off, and nothing says so. This is open as a ``tool:``
row in ``signoff/pending``. ``make macro_checks`` times the eight SRAM
enables in shift mode (above); no own check stands in for the other 704.

A trial in the project's own session (the same script given these
endpoints, with the gates freed) timed the rest and found 16 hold misses at
SS, all from the core inputs ``lvl_ready``, ``res_valid``, ``res_first`` and
``dec_ready`` to registers' data inputs, the worst -177.4 ps to
``u_out.lvl_valid``. In that session the constraints' input delays stood at
the ideal clock edge, while sign-off's procedure places them at the clock's
reference pin, which its shift table gives at 234.8 ps at SS; with that
added, by reasoning and not by a run, the worst of the 16 would be about
+57 ps. The trial is therefore no stand-in, was dropped, and judges nothing;
whether those paths meet hold in shift mode as sign-off would time them is
not known.

The rule that left these endpoints out was found afterwards: in shift mode
the timer stopped the clock at every always-on gate, so no register behind
one was timed, and the sentence above that other registers behind them were
timed was wrong. The run record "Shift mode: the always-on clock gates and
the endpoints that went untimed" gives the cause, the change to the shift
constraints and the sign-off runs that time every endpoint. Timed there by
sign-off, the 16 paths of the dropped trial meet hold: the closest is
``lvl_ready`` to ``u_out.lvl_valid`` at +38.2 ps at SS and +13.4 ps at FF
(``signoff-28``), about 19 ps below the reasoned +57 ps.

Release 1.5 signed off with the derate
--------------------------------------

``signoff-28`` (``signoff/rqt_lane_1_5.toml``, ``--record``, 8 threads,
58 minutes) on release 1.5's database with the repository's constraints, the
derate and the new shift constraints among them, ends in SIGNOFF OPEN: 28
checks pass and the goals' two ``tool:`` rows stand, tried again in the same
run (2 cells added and 2 removed as sign-off counts them, as in
``goals-retry-1``)::

    figures: ... power_mw=64.661 period_ns=0.875 setup_slack_ns=0.007858 hold_slack_ns=0.004173
             timed_endpoints=75234 exceptions=17 excepted_endpoints=2628 max_delays_ns=7.375
    SIGNOFF OPEN rqt_lane_1_5 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Against ``signoff-26`` (50 ps macro checks, old shift constraints): hold
+4.173 ps against +7.767 ps, now at ``u_out.u_ls0.u_macro/wd_in[56]``;
setup, power and every other figure the same; 714 more timed endpoints and
two more exceptions (the always-on gates' enable value and the ``rst_n``
bound in shift mode).

``macro-checks-5`` (``make macro_checks`` on ``signoff-28`` and
``signoff-29``) gives the figures of ``macro-checks-4`` pin for pin: 608
pins timed and 57 tied in every file and corner, every pin -5.000 ps
(-4.998 to -5.001) against the constraints as built, the worst setup
+324.894 ps (SS, 875 ps; required 1025.711 ps) and hold +4.173 ps (FF;
required 232.257 ps), none below 0. Its slacks now equal sign-off's tables
to 0.001 ps in shift mode too, with none absent from them (16 were absent
before the shift constraints changed).

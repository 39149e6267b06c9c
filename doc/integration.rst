Integrating the lane
====================

The lane ``rqt_lane`` is one flat hard block of 261.144 x 174.150 um. The
encoder places sixteen of them between the mode-decision block, which abuts
their west edges, and the entropy coder, which lies across a channel to the
east. This note collects what the chip has to provide and what it can rely on.
Ports, registers and protocols are in the interface specification (Hoiho-RQT
lane interface).

The block is the lane at its default transform size, ``N_MULT`` = 32. The
other sizes of the RTL are not hardened.

Release 1.5, the default block, is release 1.4.1 changed in metal alone:
the five level and decision stores are no longer read at the first edge
after a core reset, and ID reads 0x52515402 (see Spare cells and metal
revisions). Release 1.4.1 is the 1.143 GHz grade of release 1.4 with spare
cells and metal-settable revision bits added in its fill. Ports, outline,
pins, placement and supply grid of both are release 1.4's, and their clock
arrivals and power are those of the grade section below. Release 1.5 is
signed off in runs ``signoff-28`` (875 ps) and ``signoff-29`` (the 1.0 GHz
limits), with every endpoint timed in both modes and its hold judged against
the lengthened 55 ps SRAM check, and its views are in ``build/handoff-1.5``
(``handoff-18``): the release 1.5 paragraph at the end of the grade section
gives its figures and scan-enable window. Release 1.4.1 is signed off with
the same constraints in runs ``signoff-30`` (875 ps) and ``signoff-31``
(the 1.0 GHz limits): hold +4.2 ps at FF, at an SRAM address input against
the 55 ps check, and setup that of the grade. Its views are in
``build/handoff-1.4.1`` (``handoff-19``), with the same scan-enable window
as release 1.5's to 0.1 ps (22.8 ps after the last shift edge at FF, 722.8
ps before capture at SS). Both
releases' views have ``rqt_lane.spares.tsv`` added; the README gives each
figure.

Figures measured on the layout name their run. The 1.0 GHz block is release 1.3's:
release 1.2's routed block (run ``route-7`` after its ECO stage ``eco-6``,
RTL of commit 1104ca2, flow and settings of commit 88541ee) with release
1.3's ECO ``eco-9`` on top, flow variant ``eco`` of ``build/eco-1.3/flow``.
The ECO adds nine AND gates that close each SRAM clock gate while the core
reset is asserted, and four reset buffers, and changes 29 nets. Pins,
outline, placement and clock tree are release 1.2's. Run ``signoff-10`` is its
whole sign-off run, and ``power-quarter-10`` and ``power-idle-10`` are its two
extra power workloads. Run ``handoff-10`` is ``make handoff`` on that database
and those runs. Figures that name release 1.2's runs (``signoff-6``,
``handoff-8``) were measured on release 1.2's block and not measured again.
Each figure gives the command that produces it, so that it can be refreshed
on the next routed run (see Refreshing the figures at the end).

Pins
----

Signal pins are on M4 at the west and east edges and on M5 at the south edge.
The north edge has no pins. The table lists each group from south to north on
the side edges and from west to east on the south edge. The exact position of
every pin is in the pin map that ``make handoff`` writes from the database
(``rqt_lane.pins.tsv``), and the mode-decision block must line its pins up
with those on the west edge, since the two abut.

=====  =====  ==========================================================  ======================  ========
Edge   Layer  Ports, in order                                             Span (um)               Pitch
=====  =====  ==========================================================  ======================  ========
west   M4     ``res_valid``, ``res_ready``, ``res_qp``, ``res_lambda``,   y 46.284 to 127.884     1.2 um
              ``res_first``, ``res_data``
east   M4     ``dec_valid``, ``dec_split``, ``dec_ready``, ``dec_cost``,  y 45.708 to 128.460     0.576 to
              ``lvl_valid``, ``lvl_ready``, ``lvl_last``, ``lvl_data``                            0.624 um
south  M5     ``cfg_clk``, ``cfg_rst_n``, ``cfg_ack``, ``cfg_addr``,      x 85.164 to 128.028     0.528 to
              ``cfg_rdata``, ``cfg_req``, ``cfg_wdata``, ``cfg_we``                               0.576 um
south  M5     ``clk``, ``rst_n``, ``scan_en``                             x 130.572, 136.764,
                                                                          140.940
south  M5     ``scan_in[0]`` to ``[7]``, then ``scan_out[0]`` to ``[7]``  x 145.068 to 207.660    4.17 to
                                                                                                  4.18 um
=====  =====  ==========================================================  ======================  ========

On the west and east edges each bus starts with bit 0 at its north end, and on
the south edge with bit 0 at its west end. The supply pins are the M9 straps
described under Supply. In the abstract, every layer from M1 to M9 is one
obstruction over the whole outline, so the chip routes nothing across a lane.

Clocks
------

``clk`` enters at the middle of the south edge. ``cfg_clk`` is asynchronous
to ``clk`` and enters on the south edge too. The lane needs no relation
between the two clocks, given the configuration reset's minimum of 4 cycles
of each clock (section Resets). At the func mode's clocks a register access
takes 3 to 4 ``cfg_clk`` cycles to its acknowledge. The core's part counts
``clk`` edges, so it can take more where a ``cfg_clk`` cycle is short against
``clk``.

The lanes and the mode-decision block are balanced to one arrival. A lane's
port budgets count from the mean clock arrival at its port registers, so the
chip's tree must deliver ``clk`` to each lane's pin earlier, by that mean, than
to the registers of its neighbours. The mean arrivals below were measured by
sign-off with the extracted tree and a ``BUFx4_ASAP7_75t_R`` driving each
clock pin (``signoff-6``, figures ``clock_arrival_*_func_*_ns``).

======  =========================  =============================
Corner  ``clk`` mean arrival (ps)  ``cfg_clk`` mean arrival (ps)
======  =========================  =============================
SS      236.2                      83.8
TT      187.3                      61.8
FF      161.6                      50.3
======  =========================  =============================

The timing models (see Port timing) also carry the earliest and latest clock
arrival at the lane's registers and SRAMs as clock tree paths, for the chip's
tree builder: ``min_clock_tree_path`` and ``max_clock_tree_path`` on the
``clk`` and ``cfg_clk`` pins, as tables over the clock's slew at the pin and
without the pin's driver. At SS in functional mode and a 12 ps clock slew
they give 202.4 to 255.6 ps for a rising ``clk`` and 63.2 to 74.7 ps for a
rising ``cfg_clk``, the tables' guard included (``handoff-8``). The lane's own
tree meets its targets at SS: 275.1 ps of insertion and 45.0 ps of skew
against 350 and 80 ps (``make check_clock_tree`` on ``signoff-6``'s SS
parasitics, with a ``BUFx4_ASAP7_75t_R`` driving the pin), and the port
registers lie within 12.9 ps of the mean arrival against a port skew of 50 ps.

Port timing
-----------

The budgets below are what the lane was closed against, each way, from the
mean clock arrival of the previous section.

================  ===========  ==================================  =================
Interface         Side         Budget each way                     Reference
================  ===========  ==================================  =================
residual          west         400 ps                              ``clk``
level, decision   east         500 ps                              ``clk``
register port     south        2.25 ns                             ``cfg_clk``
scan, shift mode  south        4.0 ns                              both at 10 ns
================  ===========  ==================================  =================

Inputs are timed against a ``BUFx4_ASAP7_75t_R`` driver. Output loads are 2 fF
on the west, 10 fF on the east and 4 fF elsewhere.

Timing models
~~~~~~~~~~~~~

The lane has a timing model for each mode (``func``, and ``shift`` with
``scan_en`` high and both clocks at 100 MHz) and each corner (SS, TT and
FF), each in two views. Read the early view for min analysis (hold) and the
late view for max analysis (setup): in OpenSTA, ``read_liberty -min
rqt_lane_func_SS_early.lib`` and ``read_liberty -max
rqt_lane_func_SS_late.lib``, or ``define_scene`` with ``-liberty_min`` and
``-liberty_max``.

==================================  ===========  ==========================================
View                                Analysis     Clock to output of each output
==================================  ===========  ==========================================
``rqt_lane_MODE_CORNER_early.lib``  min (hold)   the earliest over all of the output's paths
``rqt_lane_MODE_CORNER_late.lib``   max (setup)  the latest over all of them
==================================  ===========  ==========================================

Both views of a mode and corner carry the same setup and hold arcs and the
same clock tree paths. An input's setup arc is the largest margin that it
needs before the edge at the lane's clock pin, from the latest data against
the earliest capture clock, and its hold arc the largest margin that it needs
after that edge, from the earliest data against the latest capture clock,
each the worst over every register and clock gate that the input reaches.
Every arc is a table:

* clock to output, with the output's transition, over the clock's slew at
  the lane's pin (5 to 120 ps) and the load on the output (0.5 to 48 fF);
* setup and hold over the clock's slew (5 to 120 ps) and the input's slew
  (5 to 80 ps);
* the clock tree paths over the clock's slew.

An input pin's capacitance is that of the cell pins on the lane's net behind
it in the early view, each at the low end of its range as min analysis reads
it, and that with the net's wire in the late view. A
driver in the chip sees the wire through its resistance, so its delay lies
between the two: the early view makes the chip's data and clock reach the
lane's pins no later than they do, and the late view no earlier. (With the
whole net in the early view too, a ``BUFx4_ASAP7_75t_R`` driver made the
model's hold margin up to 1.2 ps smaller than the block's at SS, at
``rst_n``, whose net carries 5.5 fF of wire: run ``driver-probe-1`` on
release 1.1.1's block.) An output pin's capacitance is
0, since the lane's own net is inside its tables. The models carry no derate
and no uncertainty, which the chip applies itself.

The arcs are the project's own characterization of the block, because
``write_timing_model`` cannot give them: it writes one clock-to-output arc for
each output, the latest, as a table over load alone, and scalar setup and
hold at one clock slew (ideal, as release 1.1 wrote them, where the hold
margin is at its smallest).
``flow/handoff/characterize.tcl`` runs one OpenROAD session for each mode and
corner, with only that corner's cell views and sign-off's parasitics of that
corner loaded, and measures every port arc of the final database in OpenSTA
at each index point of the tables and at the midpoints between them. The
clocks are ideal at the lane's pins and propagated inside, and the data ports
have no input or output delay and no exception. ``flow/handoff/liberty.py``
then writes the tables. Where linear interpolation between index points falls
on the unsafe side of a measured midpoint (above the block for an early arc,
below it for a late arc or a margin), it moves the index points around it out
by the difference, by at most 2.7 ps in ``handoff-7`` on release 1.1.1's
block (an early clock-to-output table at ``res_ready``, where OpenSTA's delay
of the port's driver steps down between 4 and 6 fF). Every value then moves out by 0.25 ps more, for the bends of the
block's timing between measured points: the check below found up to 0.03 ps
there before that guard was added (run ``model-check-0``). ``write_timing_model`` runs in the same
session for the ports, their bus types and the library's units.

Release 1.1's model was 5 to 28 ps late at the loads above for two reasons,
both in how it was written. ``write_timing_model`` read the functional
constraints with their output loads, counted each load into the block's
delay to the output, and then added the output driver's delay over the load
again in its table: written without the loads, its latest arc at
``dec_split[0]`` falls by 28.4 ps at 10 fF, at ``cfg_rdata[8]`` by 11.6 ps at
4 fF and at ``res_ready`` by 6.4 ps at 2 fF (run ``wtm-loads-1``). And it gave each output pin the
capacitance of the lane's own net behind it (4.9 fF at ``res_ready``), which
a reader adds to the load. Both are gone from the new views. What remains
between the views and the block is the guard, the moves above and, for hold
behind a driver, the wire that the early view leaves out (below).

The check of model against block runs in ``make handoff`` for every port of
each mode at each corner. OpenSTA times the block (the final database with
sign-off's parasitics of the corner) and a top that holds one instance of
the model (early view for min, late view for max) in the same way, at clock
slews of 12, 33 and 55 ps, loads of 2, 4, 7.3 and 10 fF and input slews of
13 and 27 ps, most of them off the tables' index points and midpoints, and
then once more with each input driven by a ``BUFx4_ASAP7_75t_R`` whose input
gets those slews, as the port budgets assume. It fails unless every early arc is at most the block's earliest, every late arc
at least the block's latest, every setup and hold margin at least the
block's, and the clock tree paths bound the block's earliest and latest
insertion, and it fails on an arc that either side lacks. Every difference
is in ``model_check_MODE_CORNER.tsv``. The table gives the closest port of
each interface and arc at SS in functional mode, where margin is how far the
model lies on the safe side (run ``handoff-8`` on the database and sign-off
runs of ``signoff-6``):

==================  ======================  ================  ===============  ==================  ==========  ==========  ===========
Interface           Arc                     Port              Clock slew (ps)  Load or input slew  Block (ps)  Model (ps)  Margin (ps)
==================  ======================  ================  ===============  ==================  ==========  ==========  ===========
clocks              insertion, early        ``cfg_clk``       55               -                   68.340      68.093      0.247
clocks              insertion, late         ``clk``           12               -                   270.503     270.755     0.252
level and decision  clock to output, early  ``dec_cost[38]``  55               4 fF                340.457     340.208     0.249
level and decision  clock to output, late   ``lvl_last``      33               2 fF                367.838     368.090     0.252
level and decision  hold                    ``dec_ready``     33               13 ps               91.233      91.495      0.262
level and decision  setup                   ``dec_ready``     55               13 ps               -46.286     -46.018     0.268
register port       clock to output, early  ``cfg_rdata[0]``  55               7.3 fF              197.136     196.888     0.248
register port       clock to output, late   ``cfg_ack``       33               2 fF                188.857     189.158     0.301
register port       hold                    ``cfg_addr[7]``   33               27 ps               -87.438     -87.269     0.169
register port       setup                   ``cfg_addr[7]``   55               27 ps               105.409     105.599     0.190
resets              hold                    ``rst_n``         33               13 ps               177.631     177.908     0.277
resets              setup                   ``cfg_rst_n``     55               27 ps               -17.053     -16.805     0.248
residual            clock to output, early  ``res_ready``     55               2 fF                375.202     374.952     0.250
residual            clock to output, late   ``res_ready``     33               2 fF                392.524     392.776     0.252
residual            hold                    ``res_data[12]``  33               13 ps               130.387     130.640     0.253
residual            setup                   ``res_data[22]``  55               13 ps               -110.167    -109.916    0.251
scan                clock to output, early  ``scan_out[7]``   55               10 fF               285.832     285.583     0.249
scan                clock to output, late   ``scan_out[6]``   33               2 fF                375.031     375.283     0.252
scan                hold                    ``scan_in[2]``    33               27 ps               111.759     112.011     0.252
scan                setup                   ``scan_in[0]``    55               13 ps               -117.584    -117.383    0.201
==================  ======================  ================  ===============  ==================  ==========  ==========  ===========

Every mode and corner passes: 80,064 arcs in all. The closest margin is
0.163 ps (the hold of ``cfg_wdata[10]`` at FF), and the largest are 1.7 ps
on an early clock-to-output arc, 1.2 ps on a late one, 1.8 ps on a setup
margin behind the driver and 11.4 ps on a hold margin behind the driver
(where the early view leaves out the wire of the input's net). The first
run of the check on this block (``handoff-8`` before its fix) failed at 42
inputs behind the driver, by up to 0.36 ps of hold at SS: each input's first
cell is now the kit's hold cell ``HB4xp67``, whose input capacitance ranges
from 0.43 to 0.71 fF, and the early view had taken the high end while min
analysis reads the low one. The early view now takes the low end.

Shown once on a bad input, the check fails with release 1.1's latest-only
model taken as the early view at SS (``make model_check_fault``, runs
``model-check-fault-1`` and ``-2`` on release 1.1.1's block): all 4,272
early clock-to-output arcs there lie above the block's, by up to 66.1 ps
(``dec_valid`` at 7.3 fF), 1,516 hold margins lie below it, by up to 8.2 ps,
since that model took hold at an ideal clock slew, and 48 hold arcs of the
resets are missing, 5,836 misses in all. On release 1.2's block it fails
with 5,934 misses (``model-check-fault-3``).

Some ports have no arc in a mode, in the block or the model: ``scan_en`` in
both modes, which each mode holds constant (its change between the modes is
timed on its own, see Scan); ``cfg_wdata[31:12]`` in both modes, since no
register defines a bit above 11 (interface specification, Registers), the
lane keeps bits 11:0 of a write and those inputs reach nothing. The shift
views made before ``handoff-18`` also lack ``res_ready``, ``dec_valid``,
``lvl_valid``, ``dec_ready`` and ``rst_n``, whose registers sit behind the
always-on clock gates, where that characterization stopped the clock (see
Scan); release 1.5's shift views have their arcs. The hold margins of the ``clk``
interfaces are large because they count from the clock at the lane's pin,
while the registers behind it see the clock some 230 to 275 ps later at SS.
The resets are asynchronous at the pins and reach only their synchronizers'
first stage, so the chip may leave them untimed. Their setup and hold arcs
are given for a chip that times them.

Every port arc that the characterization measured starts or ends at a scan
flip-flop, none at an SRAM (``handoff-7``; not counted again on release
1.2's block), so none of these figures rests on
the SRAMs' typical-only views.

Supply
------

The supply pins are the block's M9 straps, which run the full height of the
block: 35 for ``VDD`` from x = 7.164 um and 36 for ``VSS`` from x = 3.564 um,
each 0.544 um wide on a 7.2 um pitch. The chip must connect every strap,
since the block's drop was analysed with each strap held at the supply along
its whole length.

The static drop inside the block is held to 2% per rail. With full-load
activity at TT it is 0.85% on ``VDD`` (5.96 mV, at ``clk_trunk_3_3_3``) and
0.61% on ``VSS`` (4.27 mV, at ``clk_trunk_3_3``), ``signoff-6``.
These are estimates, because the SRAMs' share comes from the kit's
typical-only SRAM views with the full-load activity and the fixed figures
of 2.0 mW for each 256x64 macro and 1.2 mW for the 128x64 that the
specification's limits give for the drop analysis: 24.09 mW in all at full
load. The chip's drop to the straps adds to the block's. On M9, which is
thin, a bump's width and pitch count, so the chip's share of the budget must
be checked with its real bumps.

Power at TT in functional mode, from three testbench runs on the final
netlist with the activity of each, is as follows. The SRAM column uses the
kit's SRAM views and is an estimate.

=======  ===================  ===============  ==========  ==========  ==========
Load     Run                  Window (ns)      Total (mW)  Cells (mW)  SRAMs (mW)
=======  ===================  ===============  ==========  ==========  ==========
full     ``signoff-6``        4,459 to 14,699  56.71       32.62       24.09
quarter  ``power-quarter-6``  8,297 to 24,681  30.30       10.50       19.80
idle     ``power-idle-6``     2,939 to 11,131  21.29       2.93        18.36
=======  ===================  ===============  ==========  ==========  ==========

The window is the part of each bench run that the activity was counted over.
Full load is CUs back to back, quarter load one CU every 8,192 cycles, and
idle the clocks running with no CU.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. At power-up
both resets must be asserted, and ``rst_n`` must not rise before ``cfg_rst_n``
has been low for its minimum length. After that either can come alone or be
released first. Hold ``rst_n`` low for at least 16 ``clk`` cycles, and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles and at least 4 ``clk``
cycles, with both clocks running. ``res_ready`` rises no later than the fourth
``clk`` edge after ``rst_n`` rises. The entropy coder must discard every block
of level beats, complete or partial, and every decision word that it has not
yet paired, when it resets the lane.
What each reset does to an access in flight is given in the interface
specification (section Resets).

From release 1.3 on no SRAM is clocked while the core reset is in effect,
from the third ``clk`` edge after ``rst_n`` falls (at power-up, the third
edge with ``rst_n`` low) through the second edge after it rises. So with
``rst_n`` held low at power-up, and both clocks running, the nine macros draw
no read current and no store is written at an address that the reset leaves
unknown (``sram-reset-miss-1`` shows release 1.2 clocking five of them
through every reset). In the first two edges an access already issued still
completes. At the first edge after the reset the five memories whose enables
reset to 1 (``u_ls0`` to ``u_ls3`` and ``u_drs``) are not clocked either,
since the store reset holds their gates closed one edge longer; releases
1.4.1 and earlier read each of them once there, and nothing used the data.

Register programming
--------------------

The tables reset to usable values, and ``CTRL.HOLD`` resets to 0, so the lane
takes CUs as soon as the core reset ends. ROUND and the three rate tables
(``0x03`` and the listed addresses from ``0x10`` to ``0x69``) take a write
only while the lane holds and is idle. To load them, software does this:

#. Write 1 to ``CTRL`` (``0x01``). The lane takes no new CU from then on.
#. Read ``STATUS`` (``0x02``) until ``IDLE`` (bit 0) is 1.
#. Write ROUND and the tables.
#. Write 0 to ``CTRL``.

A table write made while the lane is busy or not holding is dropped and sets
``STATUS.DROPPED`` (bit 1), which a write of 1 to that bit clears. Software
can read ``STATUS`` after a load to see that nothing was dropped. ``CTRL``
takes a write at any time.

Scan
----

There are eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz on both clocks with ``scan_en`` high. ``scan_en`` also opens every
clock gate. The always-on clock gates, one or more in each unit, take the
inverted ``scan_en`` as their enable, so in shift mode their enable is 0 and
their test enable 1, and the gate passes the clock. OpenSTA takes a clock
gate's output as 0 when its enable is 0, whatever its test enable, and so
gives the registers behind those gates no clock edge and no check in shift
mode, without a warning. The lane's shift constraints therefore give those
enables (``*icg_always.u_cell*/ENA``) the case value 1, which changes no
path of the mode, and the resolved shift constraints of the hand-off carry
it. A chip that times the lane's netlist in shift mode with its own
constraints needs the same value. The ``cfg_clk`` flip-flops are on chain 7, a chain of their own.
The kit's scan flip-flop has only an inverted output, so a chain of odd
length gives its pattern back inverted. The lengths below were traced on the
final netlist by ``make check_scan``, which then shifted a pattern through
every chain in simulation (the database of ``signoff-6``).

=====  ===========  ======  =========
Chain  Clock        Length  Inverting
=====  ===========  ======  =========
0      ``clk``      2,602   no
1      ``clk``      2,600   no
2      ``clk``      2,602   no
3      ``clk``      2,601   yes
4      ``clk``      2,602   no
5      ``clk``      2,601   yes
6      ``clk``      2,602   no
7      ``cfg_clk``  59      yes
=====  ===========  ======  =========

Shift-mode hold is met at every corner (``signoff-6``, +1.8 ps at FF in both
modes, at an SRAM data input). That run did not time, in shift mode, the
registers behind the 28 always-on clock gates, since the timer stopped the
clock at those gates. No sign-off run before ``signoff-28`` timed them;
``signoff-28`` (release 1.5) and ``signoff-30`` (release 1.4.1) do.
Releases 1.2, 1.3 and 1.4 have the same gates and were not signed off
again. No path from a scan input is among the five
closest of either clock in sign-off's shift-mode report at FF, whose fifth
is +4.4 ps on ``clk``. Each scan port is on a net of its own name,
and the core side of its buffer is ``scan_in_N_core`` or ``scan_out_N_core``.

The tester changes ``scan_en`` between the last shift edge and the capture
edge. Sign-off holds the enable constant in each mode, so ``make handoff``
times its change on its own: it reads the shift constraints with ``scan_en``
free, launches the enable from the edge of each clock at the lane's pin, and
reads the SE pins of the 18,269 scan flip-flops and the 333 clock gates, but
not the always-on clock gates' enables (below). The derates and the 30 ps setup and 8 ps hold uncertainty of
the shift constraints are included (run ``handoff-8`` on the database of
``signoff-6``).

======  ===========================  ==============================  ==============================
Corner  Arrival at the test pins     Latest change before capture    Earliest change after the last
                                                                     shift edge
======  ===========================  ==============================  ==============================
SS      243.0 to 709.0 ps            616.9 ps                        29.3 ps
FF      146.9 to 452.8 ps            395.0 ps                        38.0 ps
======  ===========================  ==============================  ==============================

This window is incomplete: ``handoff-8`` did not read the enables of the 28
always-on clock gates, which ``scan_en`` drives through an inverter and
which change with it, and no hand-off before ``handoff-18`` (release 1.5)
read them. On release 1.5 one of those enables is the latest test pin (see
the release 1.5 paragraph of The 1.143 GHz grade). Without those enables,
the tester must change ``scan_en`` at the lane's pin no earlier than 38.0 ps
after the last shift edge and no later than 616.9 ps before the capture
edge, which leaves about 9.3 ns of the 10 ns shift period for the change. The latest arrivals and the least setup slack are at clock gates,
those of the output port (``u_out.u_icg_port``) and of the quantizer's pipes
among them, at 706 to 709 ps at SS. The least hold slack is at flip-flops of
the transform's load stage (``u_xform.u_loada``), which the enable reaches
before their clock, so an enable that changed exactly at the edge would reach SE too
early. Times count from the edge at the lane's ``clk`` and ``cfg_clk`` pins,
so the chip adds the skew between its ``scan_en`` driver and its clock.

Spare cells and metal revisions
-------------------------------

From release 1.4.1 on the lane carries 46 spare clusters, so that a late fix
can change only metal and via masks. Every standard cell lies within 30 um
(Manhattan) of a cluster. A cluster holds two each of NAND2x1, NOR2x1, INVx1
and BUFx2, one AOI22x1, one OAI22x1 and one SDFHx1 (the scan flip-flop that
the netlist uses), all LVT, and two TIELOx1: one holds every gate input low,
the other every input of the flip-flop, its clock included. The cells are
named ``spare_<cluster>_<kind>_<n>`` (``spare_12_nand2_1``,
``spare_12_dff_0``, ``spare_12_tie_0``), are dont_touch, and are listed with
master, place and state in the hand-off's ``rqt_lane.spares.tsv``.

A metal change that uses a spare takes its inputs off the tie net, wires them
and its output, and routes only the nets that it changes, with every other
net's wiring held (``flow/eco_1_5.tcl`` is the first such change). A spare
flip-flop that is used must join a scan chain in the same change, with the
scan enable and a clock from the tree, since the scan checks exempt only the
unused spare flip-flops (inputs tied, QN unconnected).

ID's bits 7:0 are the revision. Each bit has a tie-high and a tie-low cell
side by side (``u_seq.u_regs.u_revision.g_bit[b].u_high`` and ``u_low``),
and only one of them drives the bit. Software reads the revision from ID.
Release 1.4.1 reads 0x52515401 and release 1.5 0x52515402.

Release 1.5 is the first metal-only change. It uses seven spares and two
revision pairs, and changes the wiring of 19 nets on M1 to M6 (masks M1 to
M6 and V1 to V5; M7, V6, M8, M9, V7, V8 and every supply shape unchanged;
its routing is held to M6, and a later change can hold its own the same
way with ``flow/eco_route_top.tcl``):
``spare_13_dff_0`` is ``rst_last``, on the reset synchronizer's clock leaf
net and scan enable and behind it on its chain, so the chain that holds the
synchronizer is one flip-flop longer; ``spare_13_buf_0`` and ``_1`` drive
it to two groups of store clock gates; and the inverter and NAND2 of
``spare_41`` and ``spare_10`` make the stores' reset for each group. In the
spares' view these cells are marked used. The other 32 cells of those
three clusters and the 43 other clusters are as in release 1.4.1.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database (the ECO variant's once ``make eco`` has written one, else the base
run's) and from the sign-off runs of that database, which ``make signoff``
makes first. It stops if an input is missing or if a sign-off run judged
another database.

======================================  ===============================================================
View                                    How it is made
======================================  ===============================================================
``rqt_lane.gds``                        The flow's final GDS, copied. The kit has no layout for its
                                        SRAMs, so their cells are empty and the chip's merge must
                                        supply them.
``rqt_lane.lef``                        ``write_abstract_lef -bloat_occupied_layers`` on the database.
``rqt_lane_func_SS_early.lib``,         The timing models: for each mode (``func``, ``shift``) and
``rqt_lane_func_SS_late.lib`` and the   corner (SS, TT, FF) an early and a late view (see Port
rest                                    timing), from the project's characterization of the block in
                                        one OpenROAD session per mode and corner with only that
                                        corner's cell views and parasitics.
``model_check_func_SS.tsv`` and the     Every arc of each model against the block's at the check's
rest, ``model_check.txt``               points, and the worst of each interface and arc.
``rqt_lane.v``                          ``write_verilog`` without fill, tap and decap cells.
``rqt_lane.phys.v``                     ``write_verilog -include_pwr_gnd`` with every cell, for LVS.
``rqt_lane_SS.spef``, ``_TT``, ``_FF``  Sign-off's extraction, copied. The kit has one set of
                                        extraction rules, so the three files hold the same values.
``rqt_lane.func_SS.sdc`` and the rest   Each mode's constraints read as sign-off reads them at each
                                        corner, with the port budgets' reference registers resolved,
                                        and written out by ``write_sdc`` in ps and fF. They stand
                                        alone and need none of the project's scripts. The shift
                                        files hold the always-on clock gates' enables at 1 (see
                                        Scan).
``rqt_lane.pins.tsv``                   Every pin shape with its edge, layer and centre.
``scan_enable_SS.rpt``, ``_FF``         The enable's timing in shift mode (see Scan), with the arrival
                                        and slack at every test pin (``scan_enable_SS.tsv.gz``,
                                        ``_FF``), one OpenROAD session per corner.
``power/full.rpt`` and the rest         The power of each workload at TT with its bench run and
                                        window, beside the activity (``.activity.tcl.gz``) and the
                                        power of every instance (``.instances.tsv.gz``).
``MANIFEST``                            The SHA-256 of each view and of the database.
======================================  ===============================================================

Each view is read back once by the tool that consumes it, and the target
fails if one cannot be read. The netlist is read into OpenROAD with each
corner's cell views, parasitics and constraints. There every net with a load
must have parasitics, both modes' constraints must find every object that
they name, and the functional setup and hold slack must equal sign-off's
(+28.9 and +25.6 ps at SS on ``signoff-6``). The netlist
for LVS is linked against the kit's LEF, and both netlists must hold the
database's instances. The abstract is read into OpenROAD and must match the
database's outline and ports, with both supply pins on M9 alone. Each pair of
timing views is read into OpenSTA inside a top that instantiates the model,
early for min and late for max, where the check of model against block times
every port (see Port timing), and the GDS into KLayout, where its outline
must match the abstract's and only the two SRAM cells may be empty.
The resolved constraints must name the same reference registers that sign-off
chose.

The 1.143 GHz grade
-------------------

Release 1.4 builds the same RTL for an 875 ps ``clk`` in the same outline,
with the same pins, supply straps and port budgets in time (400 ps on the
residual port, 500 ps on the level and decision ports, 2.25 ns on the
register port, each from the mean clock arrival). It builds with
``BLOCK=1.4`` (releases 1.4.1 and 1.5 are made from its routed block), and
was signed off in run ``signoff-16`` on its ECO block
``eco-14`` (``route-8`` of the grade, flow variant ``eco`` of
``build/flow-1.4``), and its views come from ``make handoff`` on that
database and those runs (``handoff-12``). Its mean clock arrivals, measured by
sign-off as above (``signoff-16``):

======  =========================  =============================
Corner  ``clk`` mean arrival (ps)  ``cfg_clk`` mean arrival (ps)
======  =========================  =============================
SS      234.7                      91.5
TT      185.7                      67.3
FF      160.0                      54.6
======  =========================  =============================

At TT and full load the grade draws 64.66 mW, 27.39 mW of it the SRAMs'
estimates scaled to the clock (2.29 mW for each 256x64 macro and 1.37 mW for
each 128x64 macro) and 37.26 mW the standard cells. Its static drop is 1.27%
of the supply. The port registers lie within 18.0 ps of the mean arrival.
The same database also passes under the 1.0 GHz limits and constraints
(``signoff-18``: setup +132.9 ps at SS, 56.77 mW at TT and full load, 1.12%
of drop with the 1.0 GHz SRAM power), so a chip may place the grade's block in
a 1.0 GHz slot; its clock arrivals are the same.

The grade's views are those of the table in Hand-off views,
under ``build/handoff-1.4``, with the timing models characterized at 875 ps
from ``constraints/rqt_lane_1143.func.sdc`` (``rqt_lane_func_SS_late.lib``
and so on). Each model bounds the block at every port, mode and corner
(``handoff-12``: 80,064 arcs at 27 points each, the closest by 0.045 ps, a
hold margin of ``cfg_wdata[8]`` at TT). Their clock-to-output tables are held
monotone in the load, since OpenSTA's clock to output at some of the grade's
outputs falls as the load grows (by 2.5 ps at 8 fF on ``cfg_rdata[6]``, run
``handoff-11``): below such a step the late view is up to 3.3 ps later than
the block at SS, and the early view can be earlier. The scan enable may
change 22.8 ps after the last shift edge at FF and must be stable 673.6 ps
before capture at SS, without the always-on clock gates' enables, which
``handoff-12`` did not read; ``signoff-16`` did not time the registers
behind those gates in shift mode either (see Scan). Release 1.5's window,
with those enables, follows.

Release 1.5's views (``build/handoff-1.5``, ``handoff-18``, after its
sign-off runs ``signoff-28`` and ``signoff-29``) are the same 48, each read
back, and every timing model bounds the block in both modes at SS, TT and FF
(13,464 arcs at 27 points in each mode and corner; in shift mode as in
functional mode only ``cfg_wdata[31:12]`` and ``scan_en`` have no arc). Since
release 1.5 changes only wiring, its ports, pins and outline are release
1.4.1's, which are release 1.4's; its timing models were characterized again
on its own database. Its scan enable's timing reads 18,624 test pins: the SE
pins of 18,272 scan flip-flops (one more than release 1.4.1) and 324 clock
gates, and the enables of the 28 always-on clock gates, which the enable
drives through an inverter. It may change 22.8 ps after the last shift edge
at FF and must be stable 722.7 ps before capture at SS, where an always-on
gate's enable (``u_xform.u_icg_always.u_cell_1``) is the latest; without
those enables it would be 673.7 ps, as in ``handoff-17``. Inside the block
the closest hold is +4.2 ps at FF, at an SRAM data input against its
lengthened 55 ps check. Its spares' view marks the seven spares that it
uses.

Refreshing the figures
----------------------

After the next routed run, ``make signoff`` and then ``make handoff`` give
every figure in this note. The folders below are release 1.3's
(``BLOCK=1.3``); those of the default block, release 1.5, end in ``-1.5``,
those of releases 1.4.1 and 1.4 in ``-1.4.1`` and ``-1.4``, with
``BLOCK=1.2`` they end in ``-1.2``, and with ``BLOCK=1.1.1`` they have no
suffix. The spares' view of releases 1.4.1 and 1.5 is
``build/handoff-1.5/rqt_lane.spares.tsv`` (and ``-1.4.1``).

===================================  ===============================================================
Figures                              Source
===================================  ===============================================================
pin map                              ``build/handoff-1.3/rqt_lane.pins.tsv``
mean clock arrival                   ``clock_arrival_*`` figures in
                                     ``build/signoff-1.3/rqt_lane/report.json``
clock tree paths                     ``clk`` and ``cfg_clk`` pins of
                                     ``build/handoff-1.3/rqt_lane_func_SS_early.lib`` and ``_late``
insertion, skew                      ``make check_clock_tree``
model against block                  ``build/handoff-1.3/model_check.txt`` (worst of each interface and
                                     arc) and ``model_check_*.tsv`` (every arc)
failing model check                  ``make model_check_fault``, after ``make handoff``
static drop                          ``ir`` check in ``build/signoff-1.3/rqt_lane/report.json``
power                                ``build/handoff-1.3/power/*.rpt``
chain lengths                        ``make check_scan``
scan enable timing                   ``build/handoff-1.3/scan_enable_SS.rpt``, ``_FF``
read-back results                    ``build/handoff-1.3/readback.txt``
===================================  ===============================================================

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

Figures measured on the layout name their run. Run ``signoff-4`` is the whole
sign-off run of the released database (run ``route-6`` after its ECO stage
``eco-3``, RTL of commit f464d98, flow variant ``eco``), which ends in SIGNOFF
PASS, and ``power-quarter-4`` and ``power-idle-4`` are its two extra power
workloads. Release 1.1 keeps that database, since its RTL synthesizes to the
same netlist, and its sign-off runs from commit 744c2ef (``signoff-5``,
``power-quarter-5`` and ``power-idle-5``) gave every figure below again. Each figure gives the command that produces it, so that it can be
refreshed on the next routed run (see Refreshing the figures at the end).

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
between the two clocks.

The lanes and the mode-decision block are balanced to one arrival. A lane's
port budgets count from the mean clock arrival at its port registers, so the
chip's tree must deliver ``clk`` to each lane's pin earlier, by that mean, than
to the registers of its neighbours. The mean arrivals below were measured by
sign-off with the extracted tree and a ``BUFx4_ASAP7_75t_R`` driving each
clock pin (``signoff-4``, figures ``clock_arrival_*_func_*_ns``).

======  =========================  =============================
Corner  ``clk`` mean arrival (ps)  ``cfg_clk`` mean arrival (ps)
======  =========================  =============================
SS      251.6                      98.5
TT      203.0                      74.7
FF      177.8                      62.3
======  =========================  =============================

The timing models also carry the earliest and latest clock arrival inside the
lane as clock tree paths, without the pin's driver, for the chip's tree
builder (``clk`` and ``cfg_clk`` pins of ``rqt_lane_SS.lib``). The lane's own
tree meets its targets at SS: 287.8 ps of insertion and 40.9 ps of skew
against 350 and 80 ps (``make check_clock_tree`` on ``signoff-4``'s SS
parasitics), and the port registers lie within 11.3 ps of the mean arrival
against a port skew of 50 ps.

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

The SS timing model is compared with the lane's own timing at its ports. The
block's figures come from OpenSTA on the final database with sign-off's SS
parasitics, and the model's from OpenSTA on a top that holds one instance of
the model. Both use the loads above, ideal input slews, no derate and no
uncertainty, as ``write_timing_model`` does. Setup and hold are the margins
that an input needs against the clock edge at the lane's ``clk`` pin, and
clock to output is the delay from that edge to the output pin. The table
gives the worst port of each interface and arc (``make handoff`` on the
database and sign-off runs of ``signoff-4``, run ``handoff-4``, which gave
the same figures as ``handoff-3``).

===============  ====================  =================  ==========  ==========  ==========
Interface        Arc                   Port               Block (ps)  Model (ps)  Difference
===============  ====================  =================  ==========  ==========  ==========
residual         setup                 ``res_valid``      177.5       177.5       0.0
residual         hold                  ``res_qp[5]``      165.6       165.6       0.0
residual         clock to output, max  ``res_ready``      424.5       429.8       5.3
residual         clock to output, min  ``res_ready``      394.8       420.5       25.7
level, decision  setup                 ``lvl_ready``      135.5       135.5       0.0
level, decision  hold                  ``dec_ready``      168.6       168.6       0.0
level, decision  clock to output, max  ``dec_split[0]``   489.0       516.8       27.8
level, decision  clock to output, min  ``dec_split[10]``  347.4       387.1       39.7
register port    setup                 ``cfg_req``        234.3       234.3       0.0
register port    hold                  ``cfg_wdata[9]``   12.6        12.6        0.0
register port    clock to output, max  ``cfg_rdata[8]``   247.9       259.0       11.1
register port    clock to output, min  ``cfg_rdata[22]``  182.7       201.7       19.0
===============  ====================  =================  ==========  ==========  ==========

Setup and hold agree to the tenth of a picosecond at every input. The hold
margins of the ``clk`` interfaces are large because they count from the
clock at the lane's pin, while the registers behind it see the clock some
250 ps later at SS. The model carries one clock-to-output arc for each output,
the latest, and its delay tables over load come out 5 to 28 ps late at the
loads above. That is safe for setup at the receiver but not for hold, where
the model's earliest output change is up to 42.4 ps later than the lane's
(524 arcs compared). Time hold at the mode-decision block and the entropy
coder flat, with the netlist and SPEF, or allow 43 ps more hold margin on
paths from the lane's outputs when timing with the model.

No port arc passes through an SRAM (every output but ``scan_out`` comes
straight from a flip-flop, and every input reaches flip-flops first), so none
of these figures rests on the SRAMs' typical-only views. The model has no
derate, because ``write_timing_model`` sets the constraints' derates aside,
and the chip applies its own. It covers functional mode only, and shift mode
is timed flat.

Supply
------

The supply pins are the block's M9 straps, which run the full height of the
block: 35 for ``VDD`` from x = 7.164 um and 36 for ``VSS`` from x = 3.564 um,
each 0.544 um wide on a 7.2 um pitch. The chip must connect every strap,
since the block's drop was analysed with each strap held at the supply along
its whole length.

The static drop inside the block is held to 2% per rail. With full-load
activity at TT it is 1.05% on ``VDD`` (7.32 mV, at ``clk_trunk_3_3_3``) and
1.16% on ``VSS`` (8.09 mV, at ``clk_trunk_2_2_2``), ``signoff-4``.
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
full     ``signoff-4``        4,459 to 14,699  62.26       38.17       24.09
quarter  ``power-quarter-4``  8,297 to 24,681  32.33       12.53       19.80
idle     ``power-idle-4``     2,939 to 11,131  22.14       3.78        18.36
=======  ===================  ===============  ==========  ==========  ==========

The window is the part of each bench run that the activity was counted over.
Full load is CUs back to back, quarter load one CU every 8,192 cycles, and
idle the clocks running with no CU.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, and either
can come alone or be released first. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with both
clocks running. ``res_ready`` rises no later than the fourth ``clk`` edge after
``rst_n`` rises. The entropy coder must discard a partial block of level
beats, and any decision word that has no block yet, when it resets the lane.
What each reset does to an access in flight is given in the interface
specification (section Resets).

Register programming
--------------------

The tables reset to usable values, and ``CTRL.HOLD`` resets to 0, so the lane
takes CUs as soon as the core reset ends. ROUND and the three rate tables
(``0x03`` and ``0x10`` to ``0x69``) take a write only while the lane holds
and is idle. To load them, software does this:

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
clock gate. The ``cfg_clk`` flip-flops are on chain 7, a chain of their own.
The kit's scan flip-flop has only an inverted output, so a chain of odd
length gives its pattern back inverted. The lengths below were traced on the
final netlist by ``make check_scan``, which then shifted a pattern through
every chain in simulation (the database of ``signoff-4``).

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

Shift-mode hold at the scan inputs is met at every corner (``signoff-4``,
+2.9 ps at FF in both modes). Each scan port is on a net of its own name,
and the core side of its buffer is ``scan_in_N_core`` or ``scan_out_N_core``.

The tester changes ``scan_en`` between the last shift edge and the capture
edge. Sign-off holds the enable constant in each mode, so ``make handoff``
times its change on its own: it reads the shift constraints with ``scan_en``
free, launches the enable from the edge of each clock at the lane's pin, and
reads every test pin, the SE pins of the 18,269 scan flip-flops and the 333
clock gates. The derates and the 30 ps setup and 8 ps hold uncertainty of
the shift constraints are included (run ``handoff-4`` on the database of
``signoff-4``).

======  ===========================  ==============================  ==============================
Corner  Arrival at the test pins     Latest change before capture    Earliest change after the last
                                                                     shift edge
======  ===========================  ==============================  ==============================
SS      262.8 to 753.0 ps            650.1 ps                        29.9 ps
FF      158.3 to 492.3 ps            422.8 ps                        47.1 ps
======  ===========================  ==============================  ==============================

So the tester must change ``scan_en`` at the lane's pin no earlier than
47.1 ps after the last shift edge and no later than 650.1 ps before the
capture edge, which leaves about 9.3 ns of the 10 ns shift period for the
change. The latest arrivals and the least setup slack are at clock gates,
those of the output port (``u_out.u_icg_port``) and of the quantizer's pipes
among them, at 740 to 753 ps at SS. The least hold slack is at flip-flops of
the transform's multiplier groups, which the enable reaches before their
clock, so an enable that changed exactly at the edge would reach SE too
early. Times count from the edge at the lane's ``clk`` and ``cfg_clk`` pins,
so the chip adds the skew between its ``scan_en`` driver and its clock.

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
``rqt_lane_SS.lib``, ``_TT``, ``_FF``   ``write_timing_model`` in one OpenROAD session per corner, with
                                        only that corner's cell views, its parasitics, and the
                                        functional constraints read without ``set_driving_cell``.
``rqt_lane.v``                          ``write_verilog`` without fill, tap and decap cells.
``rqt_lane.phys.v``                     ``write_verilog -include_pwr_gnd`` with every cell, for LVS.
``rqt_lane_SS.spef``, ``_TT``, ``_FF``  Sign-off's extraction, copied. The kit has one set of
                                        extraction rules, so the three files hold the same values.
``rqt_lane.func_SS.sdc`` and the rest   Each mode's constraints read as sign-off reads them at each
                                        corner, with the port budgets' reference registers resolved,
                                        and written out by ``write_sdc`` in ps and fF. They stand
                                        alone and need none of the project's scripts.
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
(+22.0 and +20.8 ps at SS on ``signoff-4``). The netlist for LVS is linked
against the kit's LEF, and both netlists must hold the database's instances.
The abstract is read into OpenROAD and must match the database's outline and
ports, with both supply pins on M9 alone. Each timing model is read into
OpenSTA inside a top that instantiates it, and the GDS into KLayout, where its
outline must match the abstract's and only the two SRAM cells may be empty.
The resolved constraints must name the same reference registers that sign-off
chose.

Refreshing the figures
----------------------

After the next routed run, ``make signoff`` and then ``make handoff`` give
every figure in this note:

===================================  ===============================================================
Figures                              Source
===================================  ===============================================================
pin map                              ``build/handoff/rqt_lane.pins.tsv``
mean clock arrival                   ``clock_arrival_*`` figures in
                                     ``build/signoff/rqt_lane/report.json``
clock tree paths                     ``clk`` and ``cfg_clk`` pins of ``build/handoff/rqt_lane_SS.lib``
insertion, skew                      ``make check_clock_tree``
model against block                  ``build/handoff/arcs_SS.txt``
static drop                          ``ir`` check in ``build/signoff/rqt_lane/report.json``
power                                ``build/handoff/power/*.rpt``
chain lengths                        ``make check_scan``
scan enable timing                   ``build/handoff/scan_enable_SS.rpt``, ``_FF``
read-back results                    ``build/handoff/readback.txt``
===================================  ===============================================================

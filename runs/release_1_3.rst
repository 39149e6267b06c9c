Release 1.3: SRAM reset gate, as an ECO on release 1.2's routed block
=====================================================================

In release 1.2 five SRAMs are read on every cycle of any reset, however long
it lasts. The enable registers of ``u_ls0`` to ``u_ls3`` (``rqt_out``) and of
``u_drs`` (``rqt_merge``) reset to 1, each SRAM wrapper's clock gate opens on
that enable, and the address registers have no reset. The chip's power-up
sequence asks that no SRAM be clocked with an enable high or unknown while
the core reset is asserted. Release 1.3 closes each SRAM's clock gate while
the core reset is asserted, as a functional ECO on release 1.2's signed-off
block (``route-7`` after ``eco-6``, signed off in ``signoff-6``).

Release 1.2's RTL, testbench, scripts and sign-off configuration stay as
released. The RTL change (``eco/rtl.patch``) and the test change
(``eco/tests.patch``) are applied to a copy of the repository
(``scripts/eco_copy.py``, into ``build/eco-1.3/src``). The copy's RTL is
synthesized for sign-off's equivalence check, and ``flow/eco_1_3.tcl``,
``flow/eco_route.tcl`` and ``flow/eco_check.tcl`` edit release 1.2's final
database. Sign-off reads the
ECO through its own configuration, ``signoff/rqt_lane_1_3.toml``, with the
same locked limits, a ``[frozen]`` table against release 1.2's final database
and goals on the ECO's own figures.

The fault as a failing test
---------------------------

``eco/tests.patch`` adds one check to the four-state reset simulation
(``scripts/xcheck.sh``) and to the second testbench's checkers
(``tb/rqt_lane_probes.sv``, bound into both SRAM models). The core reset is in
effect at a ``clk`` edge when ``rst_n`` was low at the edge two before it,
which each check works out from its own view of ``rst_n``. At every such edge
no macro may see a rising clock edge (to or from X included) with ``ce_in``
or ``we_in`` high or unknown. The first two edges after ``rst_n`` falls are
the interface specification's allowance. The four-state bench covers the
power-up reset from an unknown state, a core reset in mid-traffic with a
residual beat taken at the first and the second edge (the bench now fails
unless both were taken), and ``cfg_rst_n`` alone, in which SRAMs must go on
being clocked. ``scripts/xcheck.sh --netlist`` runs the same bench on a
final netlist with four-state models of the kit's cells, which a self-test
shows passing X through the clock gate and the flip-flops. The unit bench of
the SRAM wrappers gets the new ``rst`` input and a test that a macro sees no
edge while it is high.

On release 1.2 both checks fail, as they must:

================================  ==================================================================
Run                               Result
================================  ==================================================================
``sram-reset-miss-1`` (RTL)       four-state FAIL, 239 SRAM clock edges in the core reset; second
                                  testbench FAIL in 13 of 13 runs, each by the SRAM check alone
``sram-reset-miss-2`` (netlist)   four-state FAIL on ``eco-6``'s final netlist, 243 edges, same
                                  SRAMs and edges; second testbench FAIL in 3 of 3 runs
================================  ==================================================================

Lines from ``sram-reset-miss-1``::

    XCHECK SRAM ERROR u_in.u_rb0 ... edges 3 to 3 from power-up, ce_in/we_in x/0
    XCHECK SRAM ERROR u_out.u_ls0 ... 17 clk edges, edges 3 to 19 from power-up, ce_in/we_in x/x 1/0
    XCHECK SRAM ERROR u_in.u_rb0 ... edges 3 to 3 after rst_n fell (core reset alone in mid-traffic), 1/1
    XCHECK SRAM ERROR u_out.u_ls0 ... edges 3 to 18 (same reset), 1/0

At power-up every enable register is still unknown at edge 3, so all nine
gates pass an unknown edge there. From then on ``u_ls0`` to ``u_ls3`` and
``u_drs`` are read on every edge to the end of the reset, because their
enable registers reset to 1 and each wrapper's gate opens on ``ce`` alone.
In a mid-traffic reset the beat taken at edge 2 still writes ``u_rb0`` at
edge 3, since the reset clears the enable registers only at that edge.

The netlist run found one more thing, outside the SRAM check: with only the
core reset asserted at power-up, the unreset configuration side makes
``res_ready`` unknown in gates (the RTL's ``if`` statements hide it), so the
netlist mode holds ``cfg_rst_n`` with ``rst_n`` at power-up. The second
testbench had never run on a netlist before (sign-off's gate-level check runs
the main bench only). Of the three runs made on release 1.2's netlist with
Verilator, two also failed the existing ``u_drs`` checker ("lacks TU 84"
after CUs 1 to 4), which the RTL runs never do. That was not diagnosed, and
it is listed as open.

The RTL change
--------------

``eco/rtl.patch`` gives each SRAM wrapper an input ``rst`` (the core's
synchronous reset) and makes its clock gate's enable ``ce & ~rst``. The raw
``rst_n`` still reaches only its synchronizer. The reset values of the enable
registers could not do this alone: they act one edge late, and at power-up
they are still unknown at the third edge. The macros' own ``ce`` and ``we``
pins are left as they were, so no path ends at a macro pin that did not
before. The specification and the interface specification of the copy say
what the SRAMs see in a reset. Only accesses that the reset discards
change: the five memories are no longer read through the reset, and an
access issued at the second edge after ``rst_n`` falls is dropped at the
third. After the reset each store can be accessed from the first edge at
which the reset is no longer in effect, as before.

The patch also guards the transform's seven immediate assertions with a
``reset_seen`` bit, set once ``rst`` has been high at three consecutive
edges. From a random start (Verilator, ``+verilator+rand+reset+2``, seeds 1
to 10, four tests) release 1.2's RTL fires ``a_group_b`` in ``rqt_xform``
(seeds 1, 2 and 4) and ``a_strip_pass`` in ``rqt_xform_rowload`` (seed 6)
before the synchronizer asserts. A first guard, set by any edge with ``rst``
high, still fired at seed 4, because a random start of the synchronizer gives
a one-edge reset pulse that leaves the gated registers as they were. With the
three-edge guard all 40 runs pass (``guard-random-1``), and a deliberate
fault after reset (``tb/faults/rowload_ready_kept.diff``: a started row keeps
its ready flag) still fires ``a_strip_free`` at 1,136.5 ns in the four-state
check and at 360 ns in the second testbench (``guard-fault-1``). The guard
bits drive only assertions, so synthesis drops them.

``scripts/equiv_eco.py`` proves the copy's RTL equal to release 1.2's with
the core reset held released (the synchronizer's output register removed and
its net tied to 0 in both designs): 43,486 of 43,486 points, 18,250 register
bits paired by name and clock (``equiv-eco-1``). Without the hold the proof
fails at exactly the nine SRAM clock-gate enables (9 of 43,487 points
unproven), which ``make equiv_eco`` requires. On the copy the bench keeps its
figures (2,048 cycles a CU, a decision 2,519 cycles after the first beat,
16 of 16 runs) and the other transform sizes keep theirs (``sizes-2``: 2,277
cycles at 24, 2,048 at 40 and 48, 12 of 12 runs).

The router on a small change
----------------------------

Release 1.2's ECO run ``eco-5`` inserted two hold buffers, and the router went
over the whole block and held 1,330 spacing markers. Run ``router-trial-1``
repeated that insertion in a folder of its own, from ``route-7``'s final
database with release 1.2's ECO script (the in-place swap turned off), and
stopped the router after two passes with its marker report written. What it
showed:

* The routed database keeps the global route's guides for every routed net
  (128,224 of 128,302 nets, and 128,226 after the incremental global route).
  The router takes every net that has guides as a net to route, so pin access,
  the guides (1,170,666 against the detailed route stage's 1,170,654) and track
  assignment (925,230 wires against 925,221) were those of the whole block,
  and each pass walked every gcell: 32 minutes and 43.6 GB for the first pass
  at six threads, the same as a full route.
* Routing layers (M2 to M7), pin access (321 unique instances, 2,438 pins,
  316 patterns, the same as the stage), via-in-pin settings (none in either)
  and placement (the two new buffers moved 0.4 um in all, nothing else) were
  as in the detailed route stage.
* The markers are the same 1,330 as in ``eco-5`` (275 on M1, 1,054 on M2, 1
  on M3). They lie all over the block, a median of 90.5 um from the nearest
  new buffer and only 21 within 10 um. Every one involves a clock net (1,060
  against VDD or VSS, 128 against a cell pin, 109 against a signal), and
  1,329 lie on a ``TAPER`` stretch of that clock net in the routed DEF, the
  stretch beside a pin that the stage routes at default spacing. Reading the
  routed clock nets back, the router drops the per-path taper and judges
  those stretches at the clock's non-default double spacing, so no pass can
  clear them.
* The router changed the wiring of the four changed nets and of no other net.

So the ECO routes only its changed nets, in a session of its own
(``flow/eco_route.tcl``). Every other net is made special for the run, with
its routed shapes copied as special wiring (fixed, and read as drawn), and
its own wiring detached so that the router's write-back cannot remove it.
Afterwards the copies go and each wiring is attached again, which the script
checks by counting the wired nets. The session reads the edited block as
DEF: from the database, the router's write-back of access points crashes
with nets held this way (``eco-7``'s first attempt, ``Signal 11`` in
``updateDbAccessPoints``), and ``-no_pin_access`` aborts on the new cells.
Holding only the clock nets, with the rest as routed regular nets, put the
router back over the whole block (30 GB at a tenth of the first pass), and
that trial was stopped (``eco-route-trial-1``).

The first ECO (``eco-7``, nine gates, 24 nets) routed clean in 3.6 minutes,
but its sign-off (``signoff-7``) found one spot that the router had not
flagged::

    Metal Spacing/M4: net9096 and u_xform.u_loada.diff1[46] at 97.863 111.708 um
    Lef58EolKeepOut/M4: net9096 and u_xform.u_loada.diff1[46] at 97.863 111.708 um

The router had put a via of ``net9096`` 50 nm from a via of the held net, and
the two M4 enclosures are wide metal, which needs 72 nm. The router leaves out
such checks between its own wiring and fixed special wiring. So the changed
nets are now routed with a non-default rule of 72 nm spacing from M4 up,
which they keep. The same spacing on M2 and M3 left about a thousand markers
among the pins after three passes (``eco-route-trial-2``), so there the
default spacing stands and the router's own checks alone guard the new
wiring.

The ECO
-------

``flow/eco_1_3.tcl`` works on release 1.2's final database (``eco-6``'s
``6_final.odb``). For each SRAM it takes the clock gate's ``ENA`` net, puts
an AND gate on the nearest run of fill cells that is exactly as wide as the
gate (``AND2x2`` or ``AND2x4``, so that more runs fit), feeds input A from
the old enable net and input B from the inverted core reset, and drives
``ENA`` from the gate's output, a net named after the RTL's
``clock_enable``. The inverted core reset is the synchronizer flip-flop's
``QN`` net and every net of its buffer tree with an even number of
inversions (22 nets). A gate within 40 um of such a net hangs on it. The
far ones of each net are driven by one new ``BUFx3`` beside that net's
driver, because in the first ECO (``eco-7``) three far branches on one
``BUFx5`` net gave up to 378 ps of slew at SS at their gates, against the
320 ps limit (``signoff-7``). Every new cell replaces one decap cell of the
fill step of its own width, so no other cell moves. The run ``eco-8``:

==============================  ========  ==================  ==========  ================================
New cell                        Master    Place (um)          From pin    B input
==============================  ========  ==================  ==========  ================================
``u_in.u_rb0`` gate             AND2x2    19.764, 167.400     5.2 um      buffer on ``net9100`` (76.0 um)
``u_in.u_rb1`` gate             AND2x4    19.764, 42.120      0.5 um      ``net9099`` (21.7 um)
``u_xform.u_tb0`` gate          AND2x4    75.816, 172.800     0.5 um      buffer on ``net9096`` (52.3 um)
``u_xform.u_tb1`` gate          AND2x2    75.816, 42.390      0.6 um      ``net9099`` (16.6 um)
``u_out.u_ls0`` gate            AND2x2    238.896, 172.530    0.2 um      buffer on ``net9090`` (102.7 um)
``u_out.u_ls1`` gate            AND2x4    210.168, 172.530    0.5 um      buffer on ``net9090`` (93.2 um)
``u_out.u_ls2`` gate            AND2x2    241.380, 44.550     1.1 um      ``net9091`` (27.6 um)
``u_out.u_ls3`` gate            AND2x2    214.758, 44.820     1.3 um      ``net9083`` (3.7 um)
``u_merge.u_drs`` gate          AND2x2    182.736, 172.260    0.4 um      buffer on ``net9095`` (81.2 um)
four reset buffers              BUFx3     beside the drivers  0.5-1.2 um  ``net9100``, ``net9096``,
                                                                          ``net9090``, ``net9095``
==============================  ========  ==================  ==========  ================================

The changed nets are the nine old enable nets (each loses ``ENA`` and gains
input A), the nine new ``clock_enable`` nets, the seven reset-tree nets that
gain a pin and the four new buffer outputs: 29 nets, and 13 cells in place
of 13 fill cells. Their wires are removed, the incremental global route gives
them guides, and ``flow/eco_route.tcl`` routes them as described above, with
72 nm spacing from M4 up. In ``eco-8`` the router took 9 minutes 53 seconds with pin access, at eight
threads beside a CI run, with a peak of 16.2 GB, and ended clean (the whole
stage took 19 minutes)::

    pass        0    1   2   3  4  5
    markers     193  32  11  1  1  0
    nets routed: 29, nets held and given back: 128208, markers: 0

No cell is resized or moved and nothing else is repaired. The stage reports
its figures as sign-off's ``[frozen]`` check counts them, which leaves fill
cells out::

    ECO figures: cells added 13, cells removed 0, cells moved 0, cells resized 0, nets rerouted 29
    filler cells replaced: 13

The picture shows ``u_out.u_ls3``'s gate (red) beside its SRAM (orange) with
the wiring of its three changed nets (green) in a window of 12 um, from
``eco-9``'s database.

.. image:: eco_1_3_ls3.png

First sign-off
--------------

``make -k signoff`` (``signoff-9``) rebuilt the ECO from release 1.2's
database, synthesized the copy's RTL and ran release 1.3's configuration. It
ends in SIGNOFF FAIL on one check: 29 checks passed and ``routing`` failed at
one spot::

    Lef58EolKeepOut/M2: _006364_ and net9083 at 199.053 45.702 um
    Lef58EolKeepOut/M2: _006364_ and net9083 at 199.053 45.711 um
    Lef58EolKeepOut/M2: _006364_ and net9083 at 199.053 45.720 um

``net9083`` is a reset-tree net that the ECO rerouted, since ``u_out.u_ls3``'s
gate hangs on it, and ``_006364_`` a held net. It is the same kind of miss as
in ``signoff-7``, now on M2, where the changed nets keep default spacing and
the router does not check its wiring against the held special wiring. The
block was therefore not signed off, and the miss stood in ``signoff/pending``
under release 1.3's configuration, whose file name keys it, so release 1.2's
configuration does not see it (its routing check, run again with the row in
place, passes: ``routing-pending-1``). The next section gives the fix.

Everything else passes, among it the checks that the ECO is about:

* ``frozen``: ports, clock tree, placement, pins, pin order and outline
  unchanged against release 1.2's final database (fill cells are not counted
  as cells). The goals on its figures pass: 13 cells added, 0 removed, 0
  moved, 0 resized, 29 nets rerouted, each what the ECO stage counts.
* ``equiv``: the final netlist equals the copy's synthesized RTL;
  ``rtl``: it equals the copy's RTL; ``gatesim``: 24 of 24 runs on both
  netlists; ``bench``: 16 of 16; ``coverage`` and ``mutants`` as in release
  1.2 (the bench and the second testbench with the SRAM check).
* ``electrical``: no slew miss (the first ECO's three are gone with the
  reset buffers); ``drc``, ``lvs``, ``ir``, ``grid``, ``placement`` and
  ``structure`` pass.
* ``record``: every main figure within 2% of ``signoff-6``'s (no
  ``--record``).

Release 1.2's column is ``signoff-8``, release 1.2's configuration run again
on its own database on this commit, which gives ``signoff-6``'s figures.

=====================================  ==============  ==============  ==============
Figure                                 ``signoff-8``   ``signoff-9``   ``signoff-10``
=====================================  ==============  ==============  ==============
Setup, SS (func)                       +28.90 ps       +28.90 ps       +28.90 ps
Hold, FF (both modes)                  +1.76 ps        +1.63 ps        +1.63 ps
Hold, SS and TT (ps)                   +25.6, +13.1    +25.6, +13.1    +25.6, +13.1
Port skew, clk                         12.92 ps        12.87 ps        12.87 ps
Mean clock arrival, clk, SS            236.18 ps       236.19 ps       236.19 ps
Static IR drop                         0.852%          0.858%          0.858%
Power at TT, full load                 56.71 mW        56.71 mW        56.71 mW
Clock network power, full load         7.461 mW        7.461 mW        7.461 mW
Cells placed                           127,599         127,612         127,612
Standard-cell area                     17,583.6 um2    17,584.9 um2    17,584.9 um2
Wire                                   655,435 um      656,060 um      656,063 um
Synthesized cells                      125,360         125,285         125,285
=====================================  ==============  ==============  ==============

The synthesized netlist is the copy's, which Yosys maps anew for a small RTL
change; the routed block keeps release 1.2's cells and adds 13. Release 1.2's
own configuration passes again on its own database (``signoff-8``: SIGNOFF
PASS, with the figures of ``signoff-6``).

The power runs and the project's own checks of ``signoff-9`` passed on the
same database, but for the four-state check on the final netlist:

================================  ============================================================
Check                             Result
================================  ============================================================
power ratios (TT)                 quarter load 0.322 (10.50 of 32.62 mW), idle 0.090 (2.93 mW)
                                  (``power-quarter-9``, ``power-idle-9``)
clock tree, SS                    insertion 275.1 ps, skew 45.0 ps (limits 350 and 80)
outline, synthesis                frozen outline; release 1.2's base synthesis byte-identical
SLVT share                        2,872 of 127,612 cells, 2.25%
layers and supplies               signal and clock on M1 to M7, straps on M8 and M9
scan shift                        all eight chains (2,600 to 2,602 flip-flops, and 59)
four-state check, RTL             0 SRAM clock edges in the core reset, 37 in a
                                  configuration reset alone (not judged there)
four-state check, final netlist   **FAIL**: each of the nine SRAMs clocked once, at power-up
                                  edge 3, with ``ce_in`` unknown, and ``lvl_last`` unknown at
                                  the first sample
================================  ============================================================

The netlist run of the four-state check fails at one edge. On the RTL the
gates are closed from edge 3 on. In the netlist the cell models keep a
flip-flop unknown after a clock edge that may or may not have happened, and
at power-up the reset synchronizer sits behind its unit's always-enabled
clock gate, whose latch starts unknown; release 1.2's netlist run showed the
same lag of one edge behind the RTL (``sram-reset-miss-2``: its first four
SRAMs at edges 3 and 4), and the same unknown ``lvl_last`` at the first
sample. Whether the lag was the models' pessimism or a real power-up hazard
of the netlist was not diagnosed then, so the check stood failed in
``signoff/pending``. The next section gives the cause.

Closing the routing spot and the netlist check
----------------------------------------------

The spot of ``signoff-9`` lies at the pins of one ``OAI21x1`` cell
(``_196194_``). ``net9083`` reaches its ``B`` pin through a stacked ``VIA12``
and ``VIA23`` at x = 199.017 um, and the held net ``_006364_`` reaches ``A1``
the same way 72 nm to the right, on the same row. The held net's M2 line end
faces the new via, and the end-of-line keep-out of M2 is broken between them.
The router had checked the rule in its own passes (45 ``eolKeepOut`` markers,
24 of them on M2, at the first pass of ``eco-8``, all cleared), but not from the line end of a
held net, which it reads as fixed special wiring. Sign-off reads every net as
regular and so sees both sides.

The ECO stage now checks its own result the way sign-off reads it.
``flow/eco_check.tcl`` reads the routed database, in which every net is
regular again, and runs the router's design-rule engine over each changed
net's wiring and 1 um around it. A marker with a changed net among its
sources is a spot that the router did not see. The spot, grown by the
layer's minimum width, becomes an obstruction on its layer for the next
routing round, which starts again from the edited block, and the obstruction
is removed before the database is written. ``make`` allows three rounds and
fails if a marker with a changed net remains after the third. Markers that
involve only held nets are not counted, since the ECO left that wiring as it
was. Over the whole block at once the engine took 49 GB and was stopped, so
it runs net by net on global-routing cells of 1.9 um. Run on ``eco-8``'s
database (``eco-route-check-1``, 3 minutes 32 seconds, 7.8 GB) it found the
three markers of ``signoff-9`` and no other marker with a changed net, among
152 in the 29 windows::

    Lef58EolKeepOut | net:_006364_ net:net9083 | 199.0400 45.7020 199.0660 45.7200 um | M2
    Lef58EolKeepOut | net:_006364_ net:net9083 | 199.0400 45.7020 199.0660 45.7020 um | M2
    Lef58EolKeepOut | net:_006364_ net:net9083 | 199.0400 45.7200 199.0660 45.7200 um | M2

In ``eco-9`` the first round repeated ``eco-8`` exactly. With the three
obstructions the second round routed ``net9083``'s access to ``B`` 72 nm
higher on the pin, at y = 45.783 um, and its check found no marker with a
changed net::

    ECO routing round 1: 3 markers with a changed net
    ECO routing round 2: 0 markers with a changed net

The cells, the 29 nets and the ECO's figures are those of ``eco-8``, and the
netlist is the same. The stage took 34 minutes (two routing rounds of about 9
minutes and two checks of 4), with a peak of 16.7 GB.

The four-state check on the final netlist was failing because of its models.
Its flip-flop model keeps a flip-flop unknown after a clock edge that comes
from an unknown clock, and it learns the clock's value only from the
clock's changes. The bench's clock is low from before time 0, and the
tree's outputs fall at time 0, possibly before a model's process waits on
them, so every flip-flop took the first rising edge as one from an unknown
clock. A small test shows it (one flip-flop on the bench clock and one behind
three buffers, both with D at 1, ``QN`` still ``x`` after the first edge),
and it explains the netlist's lag of one edge behind the RTL at power-up:
the reset synchronizer's first stage stays unknown one edge longer, so the
core reset is known one edge late. Release 1.2's netlist run showed the same
lag and was not run again. The models now read
their clock 1 ps after time 0, and the clock gate's latch does the same.
The models' self-test gained a case for a clock that is low from the start,
behind a gate and without one, which fails on the old models
(``xstate-models-1``)::

    CELLS FAIL flip-flop at the first edge of a clock low from the start is x, expected 0
    CELLS FAIL gated flip-flop at the first edge of a clock low from the start is x, expected 0

With the new models the netlist run passes, and its summary lines are the
RTL run's, but for the power-up reset that a netlist run takes with
``cfg_rst_n``::

    XCHECK data outputs unknown outside valid: lvl_data 3188 of 14326, dec_split/dec_cost 3183 of 15346, cfg_rdata 0 of 2970
    XCHECK SRAM clock edges in the core reset: 0, with ce_in or we_in high or unknown: 0
    XCHECK SRAM PASS

Sign-off of the corrected ECO
-----------------------------

``make -k signoff`` on ``eco-9`` (``signoff-10``, 28 minutes, 20.2 GB, with
``signoff/pending`` empty again) ends in **SIGNOFF PASS**: 30 checks pass,
and antenna, rebuilt views, levels and faults do not apply. ``routing``
passes with 0 violations on 128,313 signal nets. ``frozen`` finds no change
to ports, clock tree, placement, pins, pin order and outline, and the goals
pass with 13 cells added, 0 removed, moved or resized, and 29 nets rerouted.
``record`` finds every figure within 2% of ``signoff-6``'s. The figures are
``signoff-9``'s (last column of the table above), with 3 um more wire. The power runs
and every own check pass on the same database (``power-quarter-10``,
``power-idle-10``, 30 minutes beside the main run):

================================  ============================================================
Check                             Result
================================  ============================================================
power ratios (TT)                 quarter load 0.322 (10.50 of 32.62 mW), idle 0.090 (2.93 mW)
clock tree, SS                    insertion 275.1 ps, skew 45.0 ps (limits 350 and 80)
outline, synthesis                frozen outline; release 1.2's base synthesis byte-identical
SLVT share                        2,872 of 127,612 cells, 2.25%
layers and supplies               signal and clock on M1 to M7, straps on M8 and M9
scan shift                        all eight chains (2,600 to 2,602 flip-flops, and 59)
four-state check, RTL             0 SRAM clock edges in the core reset, 37 in a
                                  configuration reset alone (not judged there)
four-state check, final netlist   0 SRAM clock edges in the core reset, and the same summary
                                  lines as the RTL run; the models' self-test passes
================================  ============================================================

Hand-off and release bars
-------------------------

``make handoff`` (``handoff-9``, 17 minutes on six sessions) wrote the 47
views from the ECO database and ``signoff-9``'s runs and read each back.
Every timing model bounds the block at every port, mode and corner, 80,064
arcs at 27 points each, the closest by 0.163 ps (hold of ``cfg_wdata[10]``
at SS), as in release 1.2's ``handoff-8``. The scan enable may change 38.1 ps
after the last shift edge at FF and must be stable 616.9 ps before capture
at SS. ``make model_check_fault`` (``model-check-fault-4``) still fails the
check on release 1.1's latest-only model as the early view, with 5,934
misses.

``signoff run --release`` on release 1.3's configuration (``release-4``, 37
minutes) ends in SIGNOFF FAIL on two checks. The general mutant bar misses by
one, as in every release since 1.0 and for the same survivors (25 of 30 by
the design's own bench against 26)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The other failure is the routing spot above. The 28 other checks pass,
``coverage``, ``drc``, ``goals`` and ``record`` among them.

On ``eco-9`` both were run again. ``make handoff`` (``handoff-10``, 18
minutes on eight sessions) wrote the 47 views from ``signoff-10``'s runs,
read each back, and gave the same results: every timing model bounds the
block at all 80,064 arcs, the closest by 0.163 ps, and the scan-enable
window is unchanged. ``make model_check_fault`` (``model-check-fault-5``)
fails the check with 5,934 misses, as it must. ``signoff run --release``
(``release-5``, 42 minutes beside the hand-off) ends in SIGNOFF FAIL on the
general mutant bar alone, with the same 25 of 30, and the 29 other checks
pass, ``routing`` among them.

What stays open
---------------

* The second testbench on ``eco-9``'s final netlist, with Verilator and the
  project's own cell models, fails 7 of its 13 runs (``probe-drs-1``;
  release 1.2's netlist failed 2 of 3 in ``sram-reset-miss-2``). The
  ``u_drs`` checker is right about what the simulation does. At the macro's
  pins the gated clock, ``ce``, ``we`` and the address match the RTL at
  every write of entry 84, but the data differs (in ``+test=full`` the
  netlist writes D 111602 at cycle 4452 where the RTL writes 111522). The
  same CU gives the right value when sent to an idle lane and the wrong one
  when it follows another, and ``holds``, ``late_start``, ``extremes`` and
  ``registers`` also give wrong decisions or levels at the ports. On the same
  netlist sign-off's gate-level simulation passes the same twelve tests from
  four starting states each, and its equivalence check proves the netlist
  equal to the RTL, so the failures point to the project's netlist
  simulation (its zero-delay models or their scheduling in Verilator) rather
  than to the block. The first difference upstream of the merge unit was not
  found, and sign-off does not run the second testbench on a netlist.
* The four-state check on a netlist holds ``cfg_rst_n`` with ``rst_n`` at
  power-up, since the unreset register port leaves ``res_ready`` unknown in
  gates otherwise.
* After a reset the five memories whose enables reset to 1 still make one
  read at the first edge at which the reset is no longer in effect, at an
  address left from before it, which the check does not cover.
* The ECO's routing check judges only markers with a changed net. The 149
  markers among held nets that it found on ``eco-8`` are not in sign-off's
  result and were not examined one by one. The check cannot see a rule that
  the router's engine does not know, and sign-off's routing check stays the
  judge.
* Hold at FF is met by 1.6 ps (1.8 ps in release 1.2), at an SRAM data input
  as before.
* The release bar for mutants and the trial status of the sizes other than
  32 stay as in release 1.2.

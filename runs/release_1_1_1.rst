Release 1.1.1: timing models for min and max analysis
=====================================================

Release 1.1's timing models had one clock-to-output arc for each output, the
latest, so a chip that timed hold at the lane's receivers with them would not
see a miss there. They also covered functional mode only. Release 1.1.1 keeps
the block, its database (run ``route-6`` after ``eco-3``) and its sign-off
runs (``signoff-5``, ``power-quarter-5``, ``power-idle-5``), and replaces the
models: an early and a late view for each mode and corner, made by the
project's own characterization of the block, and a check of each against the
block in ``make handoff``.

Why not ``write_timing_model``
------------------------------

OpenSTA's ``write_timing_model`` writes, for each output, one clock-to-output
arc: the latest arrival at the output, as a table over load made from the
output driver's own delay table. It writes setup and hold as scalars taken at
the clock slew that the session has (ideal, in release 1.1), and the hold
margin grows with the clock's slew, since the lane's tree then delivers the
clock later. It writes no earliest arc. So the arcs are measured on the block
itself (``flow/handoff/characterize.tcl``), with ``write_timing_model`` kept
for the ports, their bus types and the library's units.

The cause of release 1.1's pessimism
------------------------------------

The integration notes of release 1.1 gave the model's latest arcs as 5 to 28
ps late against the block at the stated loads. Two probes on the SS corner of
the released database, with the functional constraints as release 1.1 read
them and once with ``set_load`` made a no-op, give the first cause:

======================  ======  ========  ===============  ==================  ==========
Output                  Edge    Load fF   With the loads   Without the loads   Difference
======================  ======  ========  ===============  ==================  ==========
``dec_split[0]``        rise    10        516.1            487.7               28.4
``dec_split[0]``        fall    10        506.5            482.4               24.0
``cfg_rdata[8]``        rise    4         256.4            244.8               11.6
``res_ready``           rise    2         416.4            410.1               6.4
======================  ======  ========  ===============  ==================  ==========

``write_timing_model`` counted each output's load from the constraints into
the block's delay to the output, and then added the driver's delay over the
load once more in its table. The second cause is in the output pins'
capacitance: the model gave each output pin the capacitance of the lane's
own net behind it (4.9 fF at ``res_ready``), and OpenSTA adds an output
pin's capacitance to the load that it looks the table up at, so release
1.1's comparison read ``res_ready`` at 6.9 fF instead of 2. Without both,
``write_timing_model``'s latest arc at ``dec_split[0]`` comes out 1.3 ps
earlier than the block's (487.7 against 489.0 ps, the block's at an ideal
clock slew in ``handoff-4``), since its table follows the driver's delay
alone. The new views set no load while they are measured, give outputs no
capacitance, and measure every point on the block.

The characterization
--------------------

One OpenROAD session for each mode and corner, with that corner's cell views
(the clock gate's copy as sign-off reads it), the final database and
sign-off's parasitics of the corner, and nothing else loaded. The clocks are
created at their ports, propagated, with no derate, uncertainty or exception;
``scan_en`` is held at 0 (``func``) or 1 (``shift``, both clocks at 10 ns);
the two clocks are asynchronous to each other; every data input has an input
delay of 0 against each clock and every output an output delay of 0. Then,
for each clock slew at the clock ports (5, 10, 20, 30, 40, 60, 80 and 120 ps
and the midpoints between them):

* every output's earliest and latest arrival for a rising and a falling
  output, with its slew, at each load (0.5, 1, 2, 4, 6, 8, 10, 12, 16, 24,
  32 and 48 fF and the midpoints);
* every input's worst setup and hold margin for each edge and each capturing
  clock, at each input slew (5, 10, 20, 40 and 80 ps and the midpoints). Each
  input, edge and clock has a path group of its own, whose worst path is the
  input's worst end. Searching from each input with ``-from`` gives the same
  margins (compared on all 408 rows at one point), but OpenSTA keeps every
  such search's state, and a session grew past 15 GB in 8 minutes; with the
  groups a session stays at 1.7 GB;
* the earliest and latest clock arrival at the 18,219 ``clk`` sinks and the
  59 ``cfg_clk`` sinks (registers and SRAMs).

``flow/handoff/liberty.py`` writes each table on the index points and moves
index points out where interpolation would fall on the unsafe side of a
measured midpoint, then every value 0.25 ps more. A first check at SS, with
the midpoint bound alone, failed on 17 setup arcs of the register port by up
to 0.028 ps, between measured points; the guard was added for that.

A probe then drove every input of the block and of the top around the SS
model with a ``BUFx4_ASAP7_75t_R``: with the lane's whole input net as the
pin's capacitance in both views, all 204 hold margins of the model were
smaller than the block's, by up to 1.16 ps (``rst_n``, whose net carries
5.48 fF of wire to 0.52 fF of pins), because the lumped capacitance slows the
driver more than the resistive net does. With no capacitance in the early
view they were larger by 1.5 to 16.1 ps. The early views now carry the pins'
capacitance alone and the late views the whole net's, and the check drives
the inputs that way too.

The runs
--------

============================  ==========================================================
Run                           What it is
============================  ==========================================================
``wtm-loads-1``               ``flow/handoff/latest_only.tcl`` at SS, once as release 1.1
                              ran it and once with ``HANDOFF_NO_LOADS``
``model-check-0``             the first check at SS, both modes, with the midpoint bound
                              alone (before the guard and the driver pass): 17 setup
                              misses of up to 0.028 ps in each mode
``driver-probe-1``            the inputs of the block and of the SS model driven by a
                              ``BUFx4_ASAP7_75t_R``, with the whole net and with no
                              capacitance in the early view
``handoff-6``                 ``make handoff`` on the database and sign-off runs of
                              ``signoff-5``
``model-check-fault-1``       ``make model_check_fault`` after ``handoff-6``
``handoff-7``                 ``make handoff`` from commit fb943ff, which also times
                              ``scan_en`` in the check
``model-check-fault-2``       ``make model_check_fault`` after ``handoff-7``
============================  ==========================================================

Run ``handoff-6`` ran the hand-off scripts of commit a0e5dbc (``make
handoff``; ``latest_only.tcl`` took its ``HANDOFF_NO_LOADS`` switch, which
``make handoff`` does not use, in the same commit, after the run). It took
16 minutes on 8 sessions at once, 12 to 13 minutes of it
in the six characterizations, each at about 1.7 GB. It wrote 47 views and read
each one back; the 19 other views that it writes uncompressed are byte for
byte those of ``handoff-5``, its compressed tables carry new time stamps, and
the six power tables decompress to their sign-off sources. The read-back of
the netlist again gives sign-off's functional slack (+22.0 and +20.8 ps at
SS). The generator moved index points out by at most these amounts (ps) to
bound the measured midpoints, before the guard of 0.25 ps:

=====  ======  ===============  ===============  =============  =============  =====  =====  =========  =========
Mode   Corner  Clock to output  Clock to output  Output slew,   Output slew,   Setup  Hold   Insertion  Insertion
                value, early     value, late      early          late                         min        max
=====  ======  ===============  ===============  =============  =============  =====  =====  =========  =========
func   SS      2.66             0.49             4.79           0.80           0.25   0.40   0.03       0.19
func   TT      2.19             0.64             4.37           1.46           0.21   0.24   0.01       0.14
func   FF      1.94             0.82             4.19           1.83           0.17   0.26   0.01       0.12
shift  SS      1.30             0.44             2.50           0.52           0.24   0.40   0.03       0.19
shift  TT      0.97             0.49             1.81           0.84           0.21   0.24   0.01       0.14
shift  FF      0.77             0.56             1.42           0.94           0.17   0.26   0.01       0.11
=====  ======  ===============  ===============  =============  =============  =====  =====  =========  =========

Every model passed its check. The closest port of each interface and arc, in
each mode and corner, is in ``build/handoff/model_check.txt``; over all six:

========================  ======  ===============  ===============
Arc                       Arcs    Closest (ps)     Largest (ps)
========================  ======  ===============  ===============
clock to output, early    25,416  0.248            2.918
clock to output, late     25,416  0.253            1.070
setup                     14,544  0.222            1.555
hold                      14,544  0.106            14.591
insertion, early          72      0.249            0.273
insertion, late           72      0.250            0.391
========================  ======  ===============  ===============

The check's last lines in ``handoff-6``::

    model check func SS: PASS
    model check func TT: PASS
    model check func FF: PASS
    model check shift SS: PASS
    model check shift TT: PASS
    model check shift FF: PASS

Run ``model-check-fault-1`` took 1 minute 28 seconds. With release 1.1's
model as the early view, the early clock-to-output arcs at SS lie above the
block's at all 4,272 points, hold margins lie below it at 1,516, and 48 hold
arcs (those of the resets, which release 1.1's model did not carry) are
missing::

    level and decision  clock to output, early  dec_valid                12                   7.3   394.155   460.265   -66.110
    level and decision  hold                    lvl_ready                55                    13   134.188   126.280    -7.908
    register port       clock to output, early  cfg_ack                  12                     4   191.077   216.601   -25.524
    register port       hold                    cfg_addr[1]              55                    13    -6.868   -13.887    -7.019
    residual            clock to output, early  res_ready                12                   7.3   403.829   443.426   -39.597
    residual            hold                    res_data[30]             55  BUFx4_ASAP7_75t_R/13   155.469   147.442    -8.027
    scan                clock to output, early  scan_out[0]              12                     4   420.116   442.227   -22.111
    scan                hold                    scan_in[0]               55  BUFx4_ASAP7_75t_R/13   158.436   150.198    -8.238
    model check func SS: FAIL (5836 misses)
    model check fault: PASS, the check failed with release 1.1's latest-only model as the early view

Run ``handoff-7`` repeated ``handoff-6`` with the scripts of commit fb943ff,
which keep ``scan_en`` among the inputs of the port checks, so that the
check lists it with the ports that have no arc in either mode (each mode
holds it constant) rather than leaving it out. It took 16 minutes 17
seconds and gave every figure above again: 80,064 arcs, the closest margin
0.106 ps and the largest 14.591 ps, in the same files. Run
``model-check-fault-2`` after it failed with the same 5,836 misses, in 1
minute 58 seconds.

Nothing that sign-off reads changed, so ``signoff-5`` stands for the
release. The unit tests of the table bounds and of the check
(``flow/handoff/test_model_views.py``, 14 tests) run in ``make ci``.


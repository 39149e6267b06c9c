First routed block and whole sign-off run
=========================================

Run ``route-1`` went on from the global route of the clock-tree record to
detailed routing (``make route``, 12 threads, 54 minutes, 44 GB at its peak),
filler cells, the final report and the GDS (``make final``). Run
``signoff-1`` is one whole ``signoff run signoff/rqt_lane.toml --record`` on
that GDS and database, in both modes at SS, TT and FF (8 jobs, 29 minutes).
Both use the RTL of commit 44c2b16.

.. image:: routed.png

The picture is the flow's final routing view, scaled down. The residual
buffers are at the west corners, the transpose buffers on the north and south
edges of the west half, and the level stores and ``u_drs`` in the east third.

Detailed route
--------------

The router converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 161.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

======================  ==================================
Wire                    746,779 um, 1,365,376 vias
By layer (um)           M2 197,148, M3 258,358, M4 201,875,
                        M5 50,558, M6 35,561, M7 3,278
Placed cells            141,579 (18,755 um2), 56.2% with SRAMs
Flow's setup WNS at SS  -0.32 ps (its own extraction)
======================  ==================================

Sign-off verdict
----------------

``SIGNOFF FAIL``: 23 checks pass, and drc, slack, clocks and electrical fail;
mutants is open. Every failing item stands in ``signoff/pending``.

===========  =======  ====================================================
Check        Result   Figure
===========  =======  ====================================================
bench        pass     12 runs, 2,048 cycles a CU, latency 2,519 cycles
coverage     pass     100% of lines and branches, 7 exclusions
mutants      open     24 of 30 general (26 needed), 17 of 20 control
gatesim      pass     24 runs on the synthesized and the final netlist
equiv, rtl   pass     with ``scan_en`` at 0
structure    pass     20 unread register-data bits listed
crossings    pass     5 schemes
routing      pass     0 opens, 0 shorts, 0 router violations, M7 at most
lvs          pass     traced from the GDS (the kit has no LVS deck)
drc          fail     464 markers of M8.S.1 in 98 of 486 windows
power        pass     61.68 mW at TT on ``test=full`` (24.09 mW of it SRAM)
ir           pass     VDD 0.42%, VSS 0.71% (limit 2%)
slack        fail     setup -0.3 ps (func SS), hold -11.2 ps (func SS),
                      -73.4 ps (shift SS)
clocks       fail     port skew 59.1 ps at SS (limit 50)
electrical   fail     466 slew misses at SS, 814 at FF; 14 unbuffered ports
===========  =======  ====================================================

Setup at TT and FF has 160 and 237 ps to spare, and the shift mode over 890
ps at every corner.

Worst paths
-----------

.. image:: routed_worst_path.png

The picture is the flow's own view of its worst setup path in the final
report. Sign-off's worst paths at SS are these:

=====================  =======================================================  ========
Check                  Path                                                     Slack
=====================  =======================================================  ========
setup, func            ``u_xform.u_jobs.c_step[24]`` to ``u_group_c.data_q[12]``  -0.3 ps
hold, func             ``u_group_a.product[152]`` to ``u_jobs.a_coef_row[9]`` SI   -11.2 ps
hold, shift            ``scan_in[5]`` to ``u_seq.u_regs.port_rdata[12]`` SI       -73.4 ps
=====================  =======================================================  ========

The setup path starts on the register tree, behind the five delay buffers
(clock at the flip-flop 405 ps after the pin), and ends behind a gate. Its
data fans out from one job-step flip-flop through an inverter driving 24 loads
and three placement buffers to the operand multiplexer::

     9   18.6689    0.1156    0.1164    0.5215 v u_xform.u_jobs.c_step[24]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
    24   29.7917    0.1163    0.0709    0.8961 v _161475_/Y (INVx4_ASAP7_75t_L)
    32   40.9711    0.0557    0.0739    0.9700 v place7123/Y (BUFx10_ASAP7_75t_L)
                                        1.2711   data arrival time

Causes
------

The 464 DRC markers all lie where an M8 strap of the supply grid runs next
to a via stack of its own net. The stack that joins an M2 rail to an M9 strap
lands on an M8 pad from y = 35.08 to 35.12 um, and the strap above it starts
at 35.155 um, 35 nm away where the deck needs 40. The narrow straps were meant
to sit midway between two rails and sit 40 nm low. Centering them (an offset
of 1.755 um) needs the floorplan and everything after it run again.

The hold misses in the functional mode are scan inputs whose chain neighbour
hangs on another branch of the tree. The flow had left them at +9.7 ps by its
own estimate, with a 10 ps margin. The shift-mode misses start at the scan
input ports, which the functional constraints exempt from hold, so the flow
never saw them.

The slew misses sit on the scan-enable tree of ``u_xform``, which the flow's
repair left 12.6 ps over at global route. The scan ports have no buffers
because the chains are stitched after the flow buffers its ports. The port
skew is that of ``u_in.we[0]`` and ``u_in.ce[0]``, two ungated flip-flops at the
late end of the register tree.

Not run or not judged here: the DRC deck ran on 98 of the 486 windows that
sign-off draws, and 49,841 markers of 17 rules that stock blocks also break
were not judged. The SRAMs are black boxes with their LEF pins, so LVS, power,
IR drop and the SRAM paths are estimates.

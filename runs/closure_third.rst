Third pass: routed gated design, ECO stage and sign-off
=======================================================

Run ``route-4`` starts from the tree database of ``route-3`` (RTL of commit
f464d98) and goes on through global and detailed routing, the final views,
the ECO stage and sign-off.

Global route with less M2 demand
--------------------------------

The detailed route of ``route-2`` spent 37 minutes on its first iteration and
was still at 5,132 router violations after two hours; most of them were on
M2 (the first iteration left 11,397 end-of-line keep-out and 3,821 short
markers there), where global routing had put 43% of the tracks to use. The
flow now cuts the global router's capacity on M2 by 55% and on M3 by 35%
before global routing (``flow/grt_layers.tcl``, the setting of run
``grt-trial-1``), and leaves M4 to M7 at the platform's 25%. The placer does
not read it, so placement and the tree are those of ``route-3``.

Global routing (``5_1_grt``, 13.6 minutes at 8 threads, 4.1 GB) found no
overflow after one extra iteration::

    Layer   Resource   Demand    Usage (%)
    M2      543162     285773    52.61%
    M3      1133283    395033    34.86%
    M4      1055700    375988    35.62%
    M5      1083885    127385    11.75%
    M6      833511     100323    12.04%
    M7      795380     9995      1.26%
    Total wirelength: 950792 um

Against ``route-3``, M2 demand fell from 422,378 to 285,773 and the wire grew
by 0.4%. The repair after it fixed 10 slew nets (20 buffers), added 9 setup
buffers and 227 hold buffers, and left::

    tns max 0.00
    wns max 0.00
    worst slack max 9.24

Hold after the repair: +8.7 ps by the flow's estimate, worst of both corners, 139,040 cells
with 18,394.3 um2 of standard cells.

Detailed route, stopped on the trunk's wide wires
-------------------------------------------------

The detailed route (8 threads) ran twelve iterations in 2 hours 45 minutes
and was then stopped. Its violations by iteration::

    iteration   0      1      2      3    4    5    6    7    8    9    10   11
    violations  33291  4831   3720   662  457  360  308  257  240  202  188  187
    minutes     33.8   45.2   33.4   18.8 5.0  3.3  3.3  2.9  3.1  3.6  3.3  4.2

Against ``route-2`` the first iteration found 19% fewer violations (33,291
against 41,126) in 8% less time, and the second ended at 4,831 against
6,798; memory stayed at 38 GB between iterations and peaked at 42.0 GB
(40.5 GB in ``route-2``), with no other run beside it.

From the 10th iteration on, the count stood still, and the router's report
of the 10th iteration shows why: 186 of its 188 markers lie on the clock
trunk's nets, 168 of them ``Rect Only`` on M4 and M5 and 18 metal spacing.
M2 to M5 allow only rectangles (``RECTONLY`` in the technology LEF), and the
trunk's non-default rule gave its wires double width on M4 to M7. Where such
a wire meets the narrower landing pad of a via, the union is an L or T
shape, which no rerouting mends; the remaining iterations to the router's
limit of 64 would have taken about three more hours for nothing. Every other
net was down to two markers.

The trunk's rule now keeps double width only on M6 and M7 and double
spacing on all four layers (``flow/clock_trunk.tcl``). Since that script
builds the trunk ahead of the tree builder, the tree stage, global routing
and detailed routing run again from the placed database (run ``route-5``).

Tree and global route with the narrower trunk rule
--------------------------------------------------

Run ``route-5`` reran the tree stage from the placed database of ``route-2``
with the changed trunk rule. The tree is the same as before, since the
clock wires are estimated on M5 at its own width (``scripts/check_clock_tree.py``
on ``4_cts.odb``, SS, placement parasitics)::

    clk: 18,210 register and 9 SRAM clock pins, 2342 buffers, 1518 inverters and 333 clock gates, largest fanout 20
    PASS clk/insertion: 320.4 ps, limit 350 ps
    PASS clk/skew: 45.8 ps, limit 80 ps
    PASS cfg_clk/insertion: 134.6 ps, limit 350 ps
    PASS cfg_clk/skew: 12.7 ps, limit 80 ps

with 6,019 hold buffers from the tree stage's repair, as in ``route-2``.
Global routing (14.7 minutes) gave the same demand as ``route-4`` to the
track (M2 285,773, 950,792 um, no overflow). The repair after it left setup
at +10.2 ps and hold at +6.7 ps by the flow's estimate (worst of both
corners), with 7 setup and 551 hold buffers; 139,362 cells with 18,417.8 um2
of standard cells.

Detailed route of ``route-5``
-----------------------------

The detailed route (8 threads) ended clean after seven iterations, in
1 hour 51 minutes in all (6,644 s), with a peak of 42.2 GB of the machine's
47 and nothing large beside it::

    iteration   0      1      2      3    4    5    6
    violations  31088  3894   2561   121  5    3    0
    minutes     28.0   36.8   24.1   13.3 1.7  0.1  0.1

    Total wire length = 738951 um   (M2 149,654; M3 236,332; M4 223,165;
                                     M5 67,649; M6 56,182; M7 5,965)
    Total number of vias = 1285911

Against ``route-4``, whose trunk wires were wide on M4 and M5, the first
iteration found 2,203 fewer markers and the route converged instead of
standing at 187. This is the first gated block routed to the end.

Sign-off of the routed block (``signoff-2``)
--------------------------------------------

The final database of ``route-5`` (flow variant ``base``, no ECO stage) went
through one whole ``signoff run`` (8 jobs, 38 minutes, with a CI run beside
it) and the quarter and idle power workloads, from commit 1ffd0e9's
configuration. The verdict is SIGNOFF FAIL: 23 checks pass, and five fail::

    FAIL  structure    undriven: 8 ... hold10018.A, hold10162.A, hold10561.A, hold15276.A, hold15346.A and 3 more
                       drivers: 8 nets with drivers that can fight ...: scan_in[0], scan_in[1], ... and 3 more
    FAIL  drc          rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (115.29, 66.96) ...
                       rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (115.22, 66.93) ...
                       pending/rule/M8.S.1: nothing fails under the pending row ...: remove the row
    FAIL  slack        pending/setup/func/SS, hold/func/*, hold/shift/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
    FAIL  electrical   slew/func/SS, slew/shift/SS: 82 pins over; worst u_out.ls1_wdata[10]$_DFFE_PP_/SI 0.372 ns (at most 0.32)
                       pending/port_buffers: nothing fails under the pending row ...: remove the row

So every miss of ``signoff-1`` is gone at its cause: setup, hold in both
modes, port skew, the unbuffered scan ports, the M8 spacing and the slew on
the scan-enable tree. Three new ones came with the fixes:

* ``structure``: the scan port buffers that the flow adds after stitching
  move each scan port onto a new net (``scan_in_0_port``) and leave the
  port's name on the core-side net. The wiring is right, but a netlist
  written from the database names the port after the core net, so each
  scan input shows two drivers and the port's own net none. The ECO stage
  now renames the nets (commit 7e5112a); the stitching script should name
  them right in the first place.
* ``drc``: the trunk rule of ``route-5`` draws M6 and M7 at twice the
  minimum width, an even multiple, which the deck forbids (M6.W.3, M7.W.3).
  The 8 markers lie in one spot of the 98 windows that the deck ran on.
  The rule should keep each layer's own width with double spacing, which
  needs the tree stage and both routes again.
* ``electrical``: 82 scan-chain hops (SI pins) reach 358 to 372 ps of slew
  at SS against 320; none at TT or FF. The flow's last slew repair reads
  global-route estimates, and the routed hop wires came out longer. This is
  the ECO stage's work.

Main figures (``report.json`` of the run)::

    setup slack   func SS +18.1 ps, TT +155.8, FF +222.2; shift SS +756.2
    hold slack    func SS +20.8 ps, TT +14.4, FF +2.2; shift the same
    clk           latency 251.8 ps, skew 38.1 ps, port skew 11.2 ps, clock slew 27.2 ps
    clock arrival clk func SS 251.7 ps, TT 203.1, FF 177.8; cfg_clk SS 97.9, TT 74.2, FF 61.9
    cells         134,112 placed, 18,264.9 um2, 55.09% of the core with the SRAMs
    wire          738,951 um, 1,285,911 vias, 0 router violations
    power (TT)    62.25 mW at full load, 24.09 mW of it the SRAMs, clock 12.21 mW
    IR drop       1.15% (8.05 mV), worst rail
    mutants       86.7% general, 90.0% control (bench and the extra bench)

The project's own checks on the same database (``make own_checks``):

====================  ======================================================  ======
Check                 Result                                                  Status
====================  ======================================================  ======
clock tree, ``clk``   288.0 ps insertion, 41.6 ps skew at SS with sign-off's  pass
                      SPEF (limits 350 and 80; signoff-1 441.3 and 110.6)
clock tree, cfg_clk   111.7 ps, 11.1 ps                                       pass
idle ratio            0.099 of full-load standard-cell power (limit 0.15)     pass
quarter ratio         0.328 (limit 0.40)                                      pass
SLVT share            2.72% of logic cells (limit 25%)                        pass
layers and supply     signal and clock on M1 to M7, supply pins on M9 only    pass
outline               frozen die and core, 1.4995 and 1.4970 wide to tall     pass
====================  ======================================================  ======

Standard-cell power at TT (``power_mw`` less ``macro_power_mw``): full load
38.16 mW (``signoff-2``), quarter load 12.53 mW (``power-quarter-2``, total
32.33 mW), idle 3.78 mW (``power-idle-2``, total 22.14 mW), against 37.59,
15.07 and 7.47 mW on the ungated RTL. Gating took the idle clock power from
3.99 mW of free-running buffers to 3.19 mW in all.

ECO stage on ``route-5`` (``eco-2``), stopped by memory
-------------------------------------------------------

``make eco`` (8 threads) ran on the final database of ``route-5`` with the
port-net renaming of commit 7e5112a. Its repairs, against the flow's own
extraction, added no port buffer (every port already had one), found 30
slew nets and fixed them with 52 buffers and 7 resized cells, found no setup
miss within its 3 ps margin, and added 2 hold buffers; 112 nets lost their
wires for rerouting. The detailed router then loaded the whole block and
grew to 39.0 GB at 20% of its first pass (7.4 minutes), and the kernel's
out-of-memory killer stopped it at 42.6 GB, with three hand-off sessions of
about 1 GB each beside it. The ECO's router needs at least the memory of
the full route (42.2 GB), however few nets it routes, so on this machine it
must run alone, or with fewer threads, or route only the changed nets'
region; none of these has been tried. No ``eco`` database exists, so the
structure and slew fixes are not measured.

Hand-off views of ``signoff-2``
-------------------------------

``make handoff VARIANT=base`` ran on the database and sign-off runs of
``signoff-2``. It wrote every view (GDS, abstract LEF, Liberty at SS, TT and
FF, both netlists, SPEF, the resolved SDC of both modes at each corner, the
pin map and the three power reports with their activity). Read back: the GDS
in KLayout (159 cells, 261.144 x 174.15 um, the 9 SRAM instances), the
abstract in OpenROAD (305 pins, supply pins on M9 only), each timing model
inside a top (282 ports timed), the physical netlist (308,451 instances) and
the power reports. The netlist read-back with parasitics failed at each
corner::

    Error: read_netlist.tcl, 72 scan_in[0] drives 2 pins without parasitics

which is the scan port net naming that sign-off's ``structure`` check found,
so the target fails and the comparison of the timing model with the block's
port timing did not run. The fix is in the flow (commit f35c27b), not built.

The project's own checks on the same database passed in full, including the
scan shift through all eight chains (lengths 2,602, 2,600, 2,602, 2,601,
2,602, 2,601, 2,602 and 59) and the four-state reset check.

The stitching fix at placement
------------------------------

The CI run on a clean clone of commit fd5a076 ran the flow through global
placement with the changed stitching script. On its ``3_3_place_gp.odb``
no port's net has another name than the port (0 of 305), and the net
``scan_in[0]`` reaches only ``scan_in_0_port_buffer/A``. The rest of the
flow has not run with it.

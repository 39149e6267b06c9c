The project's own checks
========================

These scripts cover the targets that the sign-off command does not measure.
``make -k signoff`` runs all of them. Each was run once on a bad input and
failed, as listed here, and each exits nonzero when it cannot read its input.

=====================  ==============================  =====================================================
Check                  Good input, result              Bad input, failure seen
=====================  ==============================  =====================================================
check_outline.py       2_floorplan.odb: die 1.4995,    copy with a 230 x 230 um die: both aspect ratios
                       52.00% utilization, pass;       (1.0000, 0.9927) and utilization (44.69%) fail;
                       since the outline is frozen,    the route-2 floorplan with its die widened to
                       route-2: the frozen die and     262.000 um fails ``die/frozen``
                       51.98% utilization, pass
check_vt.py            6_final.odb: 1,004 of 141,579   synthesized netlist with about half its cells in
                       cells SLVT (0.71%), pass        SLVT: 49.06% fails; ``--limit 0.001`` fails too
check_layers.py        6_final.odb: signal and clock   unrouted 4_cts.odb fails (no detailed routing);
                       on M1 to M7, straps on M8 and   a routed test block with one M8 signal wire fails
                       M9, pins on M9, pass            ``layers/signal``
check_clock_tree.py    6_final.odb with sign-off's     3_place.odb fails (no tree built); a SPEF that
                       SS parasitics: clk 441.3 ps     misses 58 clock nets fails
                       and 110.6 ps, fail (listed)
check_power_ratio.py   three sign-off reports: 0.199   hand-made reports: an idle ratio of 0.203 fails, a
                       and 0.401, fail (listed)        missing ``power_mw`` fails, a report without the
                                                       power check fails
scan_shift.py          6_final.v: eight chains, 0      ``--break-chain 3`` (one SI left open): 257 of 257
                       mismatches, pass                bits unknown on chain 3; ``--swap-links 2 5``: 128
                                                       of 258 bits wrong on chains 2 and 5
xcheck.sh              RTL: no unknown control output  ``--fault no_reset`` and ``--fault unknown_state``
                       after either reset, pass        (sequencer state forced unknown for a cycle) fail
=====================  ==============================  =====================================================

The failures of ``scan_shift.py`` were seen on the placed netlist of run
``place-1``, whose chains equal those of the final netlist. The bad inputs of
``check_layers.py`` include a routed copy of the flow's small test design,
since no routed database of the lane existed then. The good-input results
are those of runs ``route-1`` and ``signoff-1``.

``scan_shift.py`` simulates only the logic that shift mode can observe
(flip-flops, clock gates, and the cells on SI, SE, clock and ``scan_out``),
18,693 of 127,013 cells on the placed netlist. Any other D input reads
unknown, so a flip-flop that captured instead of shifting shows as a
mismatch. ``--full`` simulates every cell and passed as well on the placed
netlist (13.5 minutes).

Clock pins held constant and endpoints left untimed
---------------------------------------------------

``scripts/clock_constants.py`` (``make check_clock_constants``, one of
release 1.5's own checks, and ``make clock_constants_early`` in CI) fails
when a mode's constraint file holds a register clock pin or a clock gate's
CLK or GCLK constant that the netlist alone does not. Good input: release
1.5's final database with the three constraint files, none held
(``clock-constants-1``); bad input, run by the target itself each time: the
shift file with the always-on gates' enable value taken out, 211 pins held
behind 28 gates, exit 1 (210 on the grade's placed database,
``clock-constants-2``).

``scripts/endpoint_cover.py`` (``make endpoint_cover``, after the whole
sign-off runs) lists the netlist's timing endpoints that a sign-off run's
tables leave out, by mode and cause, and fails on any without a stated
cause. Good input: ``signoff-28`` and ``signoff-29`` (``endpoint-cover-3``,
``endpoint-cover-4``); bad input: ``timing-derate-3``'s tables, written with
the shift file before commit e4738f6, 714 endpoints, exit 1
(``endpoint-cover-1``). The run record "Shift mode: the always-on clock
gates and the endpoints that went untimed" gives both.

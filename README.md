# Hoiho-RQT lane

`rqt_lane` is the residual-quadtree split-decision lane of an 8K HEVC
encoder, built as one flat ASAP7 block, for 1.143 GHz (release 1.5, the
default block, and releases 1.4.1 and 1.4) and for 1.0 GHz (release 1.3). Each lane takes the
residual of a 32x32 luma coding unit with its QP and lambda, runs the HEVC core
transform at 32, 16, 8 and 4 points on one shared multiplier array, quantizes
and measures distortion two coefficients a cycle, estimates rate from
programmed tables and merges costs bottom-up. It returns 21 split flags with
the best cost and the levels of the chosen transform units, one coding unit
every 2,048 cycles. Nine SRAMs hold the residual, the transposes, the levels
and the per-TU distortion and rate. The transform's multiplier count
`N_MULT` is a parameter (24, 32, 40 or 48), and the block is built and
signed off at 32.

![changed nets of release 1.5](runs/eco_1_5.png)

The picture is release 1.5's block, a change of release 1.4.1 in metal
alone (ECO stage `eco-21` on `eco-16`): the seven spare cells that it uses
and the two revision pairs that it flips in red, and the 18 nets that it
routes in green. After a core reset the five memories whose enables reset
to 1 (`u_ls0` to `u_ls3`, `u_drs`) no longer make a read at the first edge
at which the reset is no longer in effect: a spare flip-flop holds the
reset for one more cycle (`rst_last`), and a spare inverter and NAND2 for
each group close the five clock gates with it; two spare buffers carry
`rst_last` to the groups. ID reads 0x52515402. No cell is added, removed,
resized or moved: sign-off's `frozen` finds the same cells in the same
places, fill included, and the supply layers M8 and M9 unchanged, and the
own check `scripts/check_metal_only.py` finds 19 nets rewired, all the
ECO's, on eleven masks, M1 to M6 and V1 to V5 (`metal-only-2`): the ECO is
routed on M6 and below, so M7 and V6 keep every shape, which `frozen`
checks as well. Its sign-off
run `signoff-28` (`signoff/rqt_lane_1_5.toml`, commit e4738f6's
constraints, which lengthen the SRAM macros' setup and hold checks by 10%
and let the timer clock every register in shift mode) ends in **SIGNOFF
OPEN**: 28 checks pass, and the goals of no cell added and none removed are
open under a `tool:` row, since sign-off's cell count leaves out a tie cell
that drives nothing and so counts the revision's flip as 2 cells added and 2
removed; the own check stands in for that count. Setup +7.9 ps at SS, hold
+4.2 ps at FF (at an SRAM data input, against the lengthened check), 64.66 mW
at TT and full load. Both modes time every timing endpoint of the netlist
but the pins that each mode holds constant and those driven by tie cells
(`endpoint-cover-3`). Under the 1.0 GHz limits the same database ends in
SIGNOFF PASS with nothing pending (`signoff-29`, setup +132.9 ps). Every own
check passes on it (`own-checks-17`), among them the four-state check and
the second testbench on the final netlist with the rule that no memory is
clocked with its enable high or unknown at the first edge after a reset, and
the check that no mode's constraints hold a clock pin constant; its
hand-off (`handoff-18`) wrote 48 views, each read back, with every timing
model bounding the block. `signoff run --release` (`release-9`) fails on the general mutant bar, one short as in every release (25 of 30 by the design's own bench, the same draw and survivors as `release-6`), and on the goals, since a `tool:` row cannot stand at a release; its 28 other checks pass. The RTL is proved equal to
release 1.4.1's with the core reset held released (`equiv-15-1`), and the
proof fails without the hold at exactly the five store clock-gate enables
(`equiv-15-2`). Release 1.5 is the default block, and the one item that
keeps its verdict from SIGNOFF PASS is the `tool:` row above.

![spare clusters of release 1.4.1](runs/spares_1_4_1.png)

The second picture is release 1.4.1's block with its spare clusters, revision cells
and new ID read path marked red (ECO stage `eco-16` on release 1.4's
`eco-14`). Release 1.4.1 makes the grade ready for metal-only revisions,
with the same function: 46 spare clusters (two each of NAND2, NOR2, inverter
and buffer, an AOI22, an OAI22 and a scan flip-flop, with two tie cells
that hold every input low), so that every standard cell lies within 30 um of
one (24.98 um at most); a tie-high and a tie-low cell for each of ID's eight
revision bits, one connected; and the 13 gates that let ID's low byte come
from them. Every new cell takes the place of LVT fill, so no cell of release
1.4 moved. Its sign-off run `signoff-20`, with its own configuration
(`signoff/rqt_lane_1_4_1.toml`, the grade's locked limits and a `[frozen]`
table against `eco-14`), ends in **SIGNOFF PASS with nothing pending**: 29
checks pass, among them `frozen` (placement, pins and outline unchanged,
619 cells added and 131 nets routed again, as sign-off counts them),
equivalence with release 1.4.1's own synthesis, gate-level simulation,
routing, DRC, LVS and timing. Its figures are release 1.4's: setup +7.9 ps
at SS, hold +7.8 ps at FF, 64.66 mW at TT and full load. The RTL is proved
equal to release 1.4's (`equiv-141-1`). The same database passes under the
1.0 GHz limits (`signoff/rqt_lane_1_4_1_1000.toml`, `signoff-21`). With
release 1.5's constraints (the SRAM macros' checks lengthened to 55 ps, and
shift mode timing the registers behind the always-on clock gates) the same
database passes again in `signoff-30` and `signoff-31`, with hold +4.2 ps
at FF. A new
check of every signal net's wiring (`flow/open_nets.py`) now runs after the
grade's detailed route and after every ECO routing round; it showed that the
open net that sign-off's LVS found in release 1.4 (`_002235_`) was made by
the ECO stage's incremental global route, not by the router. The run record
"Release 1.5: spare cells and a metal-only ECO" gives each run.

![routed lane, release 1.4](runs/routed_1_4.png)

The third picture is release 1.4's routed block (`route-8` after its ECO stage
`eco-14`). Release 1.4 is a 1.143 GHz grade of release 1.3's RTL (875 ps) in
release 1.3's outline, pins and supply grid, so that fourteen lanes carry the
load that sixteen carry at 1.0 GHz. Its limits are locked in
`signoff/rqt_lane_1143.limits.toml`, and it builds with `BLOCK=1.4` from
release 1.3's sources, a copy of the repository with release 1.4.1's
patches taken back, whose synthesis gives release 1.4's netlist byte for
byte (`synth-base-2`); its ECO stage, run again with the open-net check
(`eco-17`), wrote `eco-14`'s database byte for byte. At 875 ps release 1.3's routed block misses setup by 96.1 ps
at 1,473 endpoints (`gap-1`), nearly all of it cell delay behind five
transform control registers, the `lvl_ready` port, the squarers, the cost
merge and the multiplier groups' sums. A new implementation of the same RTL
and netlist, with release 1.2's flow settings and the grade's constraints,
closed setup at global route (`grade-1`, +7.2 ps) with no RTL change. Its
whole sign-off run, `signoff-16`, with the grade's configuration
(`signoff/rqt_lane_1143.toml`), ends in **SIGNOFF PASS with nothing
pending**: 28 checks pass, and every own check passes on the same database.
Setup is +7.9 ps at SS, hold +7.8 ps at FF with the released repair
margins, and at TT and full load the block draws 64.66 mW, 37.26 mW of it in
the standard cells, the same 66.8 nJ a CU as release 1.3. The same database
passes under the 1.0 GHz limits and constraints in a configuration of its
own (`signoff/rqt_lane_1143_1000.toml`, `signoff-18`: SIGNOFF PASS, setup
+132.9 ps at SS), so the chip can use one block for both grades. On the way
the ECO stage's routing check was found to drop the backslashes of escaped
net names, which let one corner spacing through to `signoff-14`; it is
corrected. The run record "Release 1.4: the 1.143 GHz grade" gives the gap
by class, each trial, the route, the ECO stages and each sign-off run, and
the release notes' 1.4 section what changed.

![routed lane, release 1.3](runs/routed_1_3.png)

The fourth picture is release 1.3's routed block: release 1.2's `route-7` after its
ECO stage `eco-6`, with release 1.3's ECO `eco-9` on top. Release 1.3 closes
every SRAM clock gate while the core reset is asserted, so that no macro is
clocked with an enable high or unknown through a reset (release 1.2 read five
of them on every cycle of a reset, at an address that the reset leaves
unknown). It is a functional ECO on release 1.2's signed-off database: the
repository holds release 1.3's RTL and tests, the patches in `eco/` record
the ECO's changes to release 1.2's, and `flow/eco_1_3.tcl` adds nine AND gates and four reset
buffers, each in place of one decap fill cell, with no other cell moved and
only the 29 changed nets routed. The patched checks fail on release 1.2's RTL
and netlist (`sram-reset-miss-1`, `sram-reset-miss-2`) and pass on the ECO's
RTL and final netlist, and release 1.3's RTL is proved equal to release 1.2's
with the core reset held released (`equiv-eco-1`). Its whole sign-off run,
`signoff-10`, with release 1.3's own configuration
(`signoff/rqt_lane_1_3.toml`), ends in **SIGNOFF PASS with nothing
pending**: 30 checks pass, among them `frozen` (nothing but the 13 cells and
29 nets changed against release 1.2's database), `goals` on those figures,
equivalence with the copy's RTL, gate-level simulation, routing, DRC, LVS,
slew and timing, and every own check passes on the same database. Its
figures are release 1.2's to within a picosecond: setup +28.9 ps at SS, hold
+1.6 ps at FF (+1.8 in release 1.2), 56.71 mW at TT and full load. The run
record "Release 1.3: SRAM reset gate, as an ECO on release 1.2's routed
block" gives the cause of the router's behaviour on a small change, which
release 1.2 had left open, how the ECO stage now checks its own routing
against the held wiring, and each figure against `signoff-6`.

Release 1.2 (commit 5336810) stays buildable with `BLOCK=1.2`, from release
1.2's sources: a copy of the repository with the patches taken back, whose
synthesis gives run `synth-32`'s netlist and database byte for byte
(`synth-base-1`), so that its later stages and database are as released.
Its configuration passed on its own database in `signoff-8`, before the
repository moved to release 1.3's sources. Release 1.2
recovers power and area from release 1.1.1's lane after synthesis. Against
release 1.1.1's `signoff-5` it spends 32.62 mW of standard-cell power at TT
and full load against 38.17 mW (-14.5%), 10.50 and 2.93 mW at quarter load
and idle against 12.53 and 3.78, its clock network 7.46 against 12.21 mW at
full load and 2.35 against 3.19 mW at idle, with 1,709 hold buffers against
6,583 and 17,583.6 um2 of cells against 18,289.1 (`signoff-6`, the run
record "Release 1.2: power and area recovery, routed and signed off").

Release 1.1.1 (commit 42af472) stays buildable with `BLOCK=1.1.1` (see
Building and signing off). It is release 1.0's routed block (`route-6`
after `eco-3`, RTL of commit f464d98), signed off again in `signoff-5` from
the parameterized RTL of release 1.1, with timing models that have an early
and a late view for each mode and corner (`handoff-7`). Run `rebuild-1`
built release 1.0 (commit a170ce1) from an empty build folder and
reproduced its figures.

## Outline

The outline was fixed at RTL freeze (commit 44c2b16) and is held since then:
a die of 261.144 x 174.150 um (45,478.2 um2) and a core of 257.472 x
171.990 um (44,282.6 um2). The gated RTL of commit f464d98 starts at 51.98%
utilization (cells with scan flip-flops and SRAMs over the core), against
52.0% at freeze. The specification gives the same figures.

## Targets and results

Runs are recorded in `runs/` (`runs/runs.csv` and one record each). The
first table is release 1.3's: release 1.2's `route-7` after `eco-6` (RTL
of commit 1104ca2, flow and settings of commit 88541ee) with the ECO `eco-9`
(RTL and tests of `eco/`, the ECO scripts of commit 7b13eb5), in run `signoff-10`
with the power runs `power-quarter-10` and `power-idle-10` and the own checks.
Release 1.3's configuration passed again with the same figures on this
repository's sources (`signoff-11`, commit aeaba33), and once more after its
ECO stage ran again with the corrected routing check (`eco-15`,
`signoff-19`, commit 36eea11). `runs/signoff.csv` holds `signoff-6`'s
figures under `rqt_lane`, which release 1.3's record check compares with,
and the grade's under `rqt_lane_1143` (`signoff-16`) and
`rqt_lane_1143_1000` (`signoff-18`). The timing models and the scan enable
come from `make handoff` on the same database (`handoff-10`). The second
table is release 1.4's. Release 1.2's and 1.1.1's
figures are in their run records and in the release notes. The other
transform sizes are in the specification (Transform sizes), from runs
`sizes-1` and `sizes-2`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | signoff-10 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | signoff-10 | met |
| Bench on the RTL and gate-level runs | every run passes | 16 of 16; gatesim 24 of 24 | signoff-10 | met |
| Bench at `N_MULT` 24, 40 and 48 | each size's figures | 12 of 12 runs; 2,277 cycles a CU at 24, 2,048 at 40 and 48 | sizes-2 | met |
| No SRAM clocked with an enable high or unknown in the core reset | none | none on the RTL and on the final netlist (release 1.2: 239 and 243 edges) | signoff-10 (own checks), sram-reset-miss-1, -2 | met |
| ECO's RTL against release 1.2's, core reset held released | equal; fails without the hold | 43,486 of 43,486 points; 9 enables unproven without it | equiv-eco-1 | met |
| ECO against release 1.2's database (`[frozen]`) | ports, clock tree, placement, pins, outline unchanged | unchanged; 13 cells added, 29 nets rerouted, as the ECO counts | signoff-10 | met |
| Coverage, lines and branches | 90% | 100%, 100% | signoff-10 | met |
| Mutants, general draw | 26 of 30 | 27 of 30 (25 by the design's own bench) | signoff-10, release-5 | met; release bar missed by one |
| Mutants, control draw | 14 of 20 | 18 of 20 (16 by the design's own bench) | signoff-10 | met |
| No unknown control output after reset | passes | passes | signoff-10 (own check) | met |
| Outline | frozen die, 3:2 | 261.144 x 174.150 um, 1.4995 | signoff-10 | met |
| Cells | about 125,000 (sign-off bar 144,000) | 125,285 synthesized, 127,612 placed | signoff-10 | met |
| Setup, worst corner and mode | 0 | +28.9 ps (func, SS) | signoff-10 | met |
| Hold, worst corner and mode | 0 | +1.6 ps (FF; +1.8 ps in release 1.2); in shift mode without the registers behind the 28 always-on clock gates, which that run did not time | signoff-10 | met |
| Clock insertion, clk, SS, own check | 350 ps | 275.1 ps | signoff-10 | met |
| Clock skew, clk, SS, own check | 80 ps | 45.0 ps | signoff-10 | met |
| Port skew, clk | 50 ps | 12.9 ps | signoff-10 | met |
| Scan enable, shift mode, tester's window | figure only | change 38.1 ps (FF) after the last shift edge to 616.9 ps (SS) before capture, without the always-on clock gates' enables, which that run did not read (incomplete) | handoff-10 | figure |
| Timing models bound the block, both modes, SS, TT, FF | every arc on the safe side | 80,064 arcs at 27 points, every one on the safe side; closest 0.163 ps (hold of `cfg_wdata[10]`) | handoff-10 | met |
| Check of the models seen failing | fails on a latest-only model as the early view | fails: 5,934 misses | model-check-fault-5 | met |
| ECO routing | only the changed nets, in minutes | 29 nets in two rounds of about 9 min, each checked against the held wiring (3 markers, then 0); 16.7 GB; 128,208 nets' wiring given back as it was | eco-9 | met |
| Routing, LVS (traced) | clean | LVS clean; routing: 0 violations (signoff-9: 3 at one spot, mended in eco-9) | signoff-10 | met |
| Netlist structure | no undriven net, no fighting drivers | none | signoff-10 | met |
| Slew | 320 ps | worst 253.1 ps (SS) | signoff-10 | met |
| DRC | no class beyond a stock block's | 0 markers | signoff-10 | met |
| Static IR drop per rail | 2% | 0.86% | signoff-10 | met |
| SLVT share | 25% of cells | 2.25% | signoff-10 (own check) | met |
| Power at TT, full load | figure only | 56.71 mW (32.62 mW cells, 24.09 mW SRAMs) | signoff-10 | figure |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.322 (10.50 mW against 32.62) | power-quarter-10 | met |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.090 (2.93 mW) | power-idle-10 | met |

Release 1.5's targets, from `signoff-28` on `eco-21` (release 1.5's RTL of
commit b5830f1, its ECO stage and metal-only check of commit b7e1d8e, its
sign-off configuration of commit 75672b4 and its constraints of commit
e4738f6; later commits change the hand-off's scripts, records and documents)
with its power runs `power-quarter-28` and `power-idle-28` and the own checks
on the same database (`own-checks-17`):

| Target | Limit | Release 1.5, 875 ps | Status |
|---|---|---|---|
| Setup, functional, SS with OCV | 0 | +7.9 ps (+132.9 ps under the 1.0 GHz limits, `signoff-29`) | met |
| Hold, every corner, both modes | 0, margins as released | +4.2 ps (FF, `u_ls0/wd_in[56]`, against the 55 ps check) | met |
| SRAM input setup and hold with the macros' checks lengthened by 10% (55 ps) | 0 | setup +324.9 ps (SS), hold +4.17 ps (FF, `u_ls0/wd_in[56]`), every one of the 608 timed pins 5.000 ps closer than with 50 ps checks, in both modes and under both limits (`macro-checks-5`); sign-off's whole runs with these constraints pass their timing group (`signoff-28`, `signoff-29`) | met |
| Every timing endpoint timed, both modes | all but pins held constant or tied | 37,617 of the netlist's 56,442 in each mode; the rest are the 18,596 SE pins and the 28 always-on clock gates' ENA pins, which each mode holds constant, and 201 pins driven by tie cells (`endpoint-cover-3`, `endpoint-cover-4`) | met |
| No clock pin held constant by a mode's constraints (own check) | none | none of 18,974 in the three constraint files; 211 with the shift file's case value on the always-on gates' enables taken out, which fails as it must (`clock-constants-1`) | met |
| Port budgets, crossings, slew, routing, LVS, DRC | as locked; clean | clean (worst slew 261.9 ps at SS) | met |
| Clock insertion / skew, clk, SS (own check) | 350 / 80 ps | 275.0 / 42.7 ps | met |
| SLVT share / static IR drop | 25% / 2% | 3.43% / 1.27% | met |
| Idle / quarter-load power ratio, TT | 0.15 / 0.40 | 0.087 / 0.320 | met |
| Standard cells, TT, full load | 39.1 mW | 37.27 mW (64.66 mW in all) | met |
| Outline, pins, placement, fill, M8 and M9 | release 1.4.1's | unchanged (`frozen`: base_layers, pins, outline, V6, M7, V7, M8, V8, M9) | met |
| Masks that change | fewer and lower are better | 11: M1 to M6, V1 to V5 (`metal-only-2`; 13 in the first build, `eco-20`) | figure |
| Cycles a CU / decision latency | 2,048 / 2,560 | 2,048 / 2,519 | met |
| Scan | eight chains, shift at 100 MHz | all eight shift; `rst_last` on chain 4 (2,603 flip-flops); the 45 unused spare flip-flops on no chain | met |
| Four-state check with the SRAM checks, reset rule included | RTL and final netlist | both pass; at the first edge after power-up, a core reset and both resets all nine macros judged and none clocked | met |
| Second testbench on the final netlist | every run passes | 13 of 13 at 875 ps with the reset rule: each store judged 13, 112 and 46 times after power-up, a core reset and both resets, never clocked with its enable high or unknown (`probes-netlist-7`, part of `own-checks-17`; `probes-netlist-5` and `-6` on the same final netlist) | met |
| Spares | used only as spares; unused ones still tied | 46 clusters; 7 spares used, every unused spare still tied; every cell within 24.98 um | met |
| RTL against release 1.4.1's | equal with the core reset held; fails at exactly the change without | 43,517 of 43,517 points; 5 unproven without the hold, the five store enables (`equiv-15-1`, `equiv-15-2`) | met |
| Cells added / removed / resized / moved | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 (`metal-only-2`); 2 / 2 / 0 / 0 as sign-off counts (open, `tool:` row; tried again in `goals-retry-1`, `signoff-28` and `goals-retry-2`) | met by the own check |
| Nets rerouted | the ECO's count | 19 (sign-off's count and the ECO's) | met |
| SIGNOFF PASS, nothing pending | | SIGNOFF OPEN: 28 of 28 checks pass, goals open under a `tool:` row (`signoff-28`); SIGNOFF PASS, 28 of 28, nothing pending, under the 1.0 GHz limits (`signoff-29`) | open |

Release 1.4.1's targets, from `signoff-20` on `eco-16` (release 1.4.1's RTL
of commit 09751fd, ECO stage and checks of the commit that adds this table)
with its power runs `power-quarter-20` and `power-idle-20` and the own checks
on the same database, and from its sign-off again on the same database with
the constraints of commit e4738f6 (`signoff-30`, `signoff-31`, with
`power-quarter-30`, `power-idle-30`, `own-checks-18`, `endpoint-cover-5`,
`clock-constants-3` and `macro-checks-6`), where a row names those runs:

| Target | Limit | Release 1.4.1, 875 ps | Status |
|---|---|---|---|
| Setup, functional, SS with OCV | 0 | +7.9 ps (+132.9 ps under the 1.0 GHz limits, `signoff-21`) | met |
| Hold, every corner, both modes | 0, margins as released | +4.2 ps (FF, `u_ls3/addr_in[2]`, against the 55 ps SRAM check, `signoff-30` and `signoff-31`); +7.8 ps in `signoff-20`, against 50 ps checks and without the registers behind the 28 always-on clock gates in shift mode | met |
| Every timing endpoint timed, both modes | all but pins held constant or tied | 37,615 of the netlist's 56,442 in each mode; the rest are the 18,595 SE pins, the 28 always-on clock gates' ENA pins and 204 tie-driven pins (`endpoint-cover-5`); 712 more than `signoff-20` timed | met |
| Port budgets, crossings, slew, routing, LVS, DRC | as locked; clean | clean | met |
| Clock insertion / skew, clk, SS (own check) | 350 / 80 ps | 274.9 / 42.7 ps | met |
| SLVT share / static IR drop | 25% / 2% | 3.43% / 1.27% | met |
| Idle / quarter-load power ratio, TT | 0.15 / 0.40 | 0.087 / 0.320 | met |
| Standard cells, TT, full load | 39.1 mW | 37.27 mW (64.66 mW in all) | met |
| Outline, pins, starting utilization | release 1.4's, 54% | unchanged (`frozen`) | met |
| Cycles a CU / decision latency | 2,048 / 2,560 | 2,048 / 2,519 | met |
| Scan | eight chains, shift at 100 MHz | all eight shift; 46 unused spare flip-flops on no chain | met |
| Four-state check with the SRAM check | RTL and final netlist | both pass | met |
| Second testbench on the final netlist | every run passes | 13 of 13 at 875 ps (`probes-netlist-4`) | met |
| Spares | every cell within 30 um of a cluster; the mix | 46 clusters; 24.98 um at most; each with the mix | met |
| RTL against release 1.4's | equal | 43,496 of 43,496 points (`equiv-141-1`) | met |
| Cells added / removed / resized / moved | figures | 619 / 0 / 0 / 0 as sign-off counts (627 added as the ECO stage counts); 131 nets routed again | figure |
| SIGNOFF PASS, nothing pending | | 29 of 29 (`signoff-30`, as in `signoff-20`); 28 of 28 under the 1.0 GHz limits (`signoff-31`, as in `signoff-21`) | met |

Release 1.4's targets, from `signoff-16` on `eco-14` with its power runs
`power-quarter-16` and `power-idle-16` and the own checks on the same
database (RTL of release 1.3, flow and settings of commit aeaba33, ECO stage
of commit 83877f4), beside release 1.3's from `signoff-10`:

| Target | Limit | Release 1.4, 875 ps | Release 1.3, 1,000 ps | Status |
|---|---|---|---|---|
| Setup, functional, SS with OCV | 0 | +7.9 ps (+132.9 ps under the 1.0 GHz limits, `signoff-18`) | +28.9 ps | met |
| Hold, every corner, both modes | 0, margins as released | +7.8 ps (FF) | +1.6 ps (FF) | met; in shift mode without the registers behind the 28 always-on clock gates, which `signoff-16` and `signoff-10` did not time |
| Port budgets, crossings, slew, LVS, DRC | as locked; clean | clean | clean | met |
| Routing | clean | 0 violations (`signoff-14`: 1 at one spot, mended in `eco-14`) | 0 | met |
| Clock insertion / skew, clk, SS (own check) | 350 / 80 ps | 274.9 / 42.7 ps | 275.1 / 45.0 ps | met |
| Port skew | 50 ps | 18.0 ps | 12.9 ps | met |
| SLVT share | 25% of cells | 3.44% | 2.25% | met |
| Static IR drop | 2% | 1.27% (SRAM power of the grade) | 0.86% | met |
| Idle / quarter-load power ratio, TT | 0.15 / 0.40 | 0.087 / 0.320 | 0.090 / 0.322 | met |
| Energy a CU, standard cells, TT, full load | 39.1 mW (70.1 nJ) | 37.26 mW (66.8 nJ) | 32.62 mW (66.8 nJ) | met |
| Power at TT, full load | figure only | 64.66 mW (27.39 mW SRAMs) | 56.71 mW | figure |
| Outline, pins, starting utilization | release 1.3's, 54% | same outline; 52.0% | 52.0% | met |
| Cells | figure only | 125,285 synthesized, 129,938 placed; 17,789.8 um2 | 125,285, 127,612; 17,584.9 um2 | figure |
| Cycles a CU / decision latency | 2,048 / 2,560 | 2,048 / 2,519 | 2,048 / 2,519 | met |
| Scan | eight chains, shift at 100 MHz | all eight shift | all eight shift | met |
| Four-state check with the SRAM check | RTL and final netlist | both pass | both pass | met |
| Second testbench on the final netlist | every run passes | 13 of 13 at 875 ps (`probes-netlist-3`) | 13 of 13 at 1.0 ns | met |
| Timing models bound the block | every arc on the safe side | 80,064 arcs at 27 points, every one on the safe side; closest 0.045 ps (`handoff-12`; `handoff-11` failed on 48 late arcs before the tables were held monotone in the load) | 80,064 arcs, closest 0.163 ps (`handoff-10`) | met |
| Mutants, release bar | 26 of 30 by the design's own bench | 25 of 30 (`release-6`; the other 28 checks pass) | 25 of 30 (`release-5`) | missed by one, as listed |
| SIGNOFF PASS, nothing pending | | 28 of 28 (`signoff-16`); 28 of 28 under the 1.0 GHz limits (`signoff-18`) | 30 of 30 (`signoff-10`, `signoff-19`) | met |

Release 1.2's own targets, each counted the same way for both releases from
sign-off's instance power at TT with the locked workloads (runs
`breakdown-1` and `breakdown-2`):

| Figure | Release 1.1.1 (signoff-5) | Release 1.2 (signoff-6) | Target | Status |
|---|---|---|---|---|
| Standard-cell power, TT, full load | 38.17 mW | 32.62 mW (-14.5%) | at most 34.35 mW | met |
| Clock network (buffers, inverters, gates), full load | 12.21 mW | 7.46 mW (-38.9%) | 20% less | met |
| Clock network, idle | 3.19 mW | 2.35 mW (-26.3%) | 20% less | met |
| Standard-cell power, quarter load and idle | 12.53 and 3.78 mW | 10.50 and 2.93 mW (ratios 0.322 and 0.090) | no higher; 0.40 and 0.15 | met |
| Hold buffers in the final netlist | 6,583 | 1,709 | at most 3,291 | met |
| Standard-cell area | 18,289.1 um2 | 17,583.6 um2 (-3.9%) | at most 17,740 um2 | met |
| Clock buffers and inverters on `clk` | 3,860 | 2,341 | figure only | figure |

## What is closed and what is open

Closed: the specification, the interface specification, the review tables
(with reviews of the gating change and of the transform-size change), the
bit-exact reference model with its
tests, all seven units at full size with the nine SRAMs, the top-level
testbench and its checkers (all runs pass on the RTL, with full line and
branch coverage), constraints for both modes, and the flow from RTL to GDS
with the frozen floorplan, scan swap, eight stitched chains with buffered
ports, the scan-enable tree, the designed clock tree, routing on M2 to M7 and
the supply mesh on M8 and M9. The RTL gates every register group with an
idle phase, as the specification says, and every `clk` register and SRAM clock
pin sits behind exactly one gate. The register-port crossing is bounded to
1.5 ns, as the specification derives. The planned size is corrected in the
specification. The lane builds and passes its testbench at every `N_MULT`
of its range (24, 32, 40 and 48) in CI, each size held to the
specification's cycles and latency (`make bench_sizes`, run `sizes-1`), and
the specification gives each size's cost from trial synthesis and placement.

Closed on release 1.2's routed block (`route-7`, `eco-6`, signed off in
`signoff-6`): every check of the sign-off command (SIGNOFF PASS, nothing
pending), among them setup and hold in both modes at SS, TT and FF, port
skew, port buffers, slew, capacitance and fanout, netlist structure, DRC,
LVS, static drop, gate-level simulation and equivalence; the project's own
checks on the same database: clock insertion and skew, both power ratios,
the outline, the SLVT share, routing layers and supply pins, scan shift
through every chain and the four-state reset check; every target of the
power and area recovery (see above); the check that the whole sign-off run reads none of
release 1.1.1's build files (`block-files-2`); and the hand-off
(`handoff-8`: 47 views, each read back; every model bounds the block). Release 1.1.1's block (`route-6`, `eco-3`,
`signoff-5`) passed the same checks, a build of release 1.0's commit from an
empty build folder gave SIGNOFF PASS with the same figures (`rebuild-1`),
and it stays buildable with `BLOCK=1.1.1`.

Closed in release 1.3 (`eco-9`, run `signoff-10`): every check of the
sign-off command on release 1.3's configuration (SIGNOFF PASS, nothing
pending) and every own check on the same database, with the four-state
check and its SRAM check on the RTL and on the final netlist. No SRAM is
clocked with an enable high or unknown while the core reset is asserted
(the four-state check and the second testbench's SRAM checker); the
transform's assertions are judged only after a reset and still fire on an
injected fault (`guard-random-1`, `guard-fault-1`); the copy's RTL equals
release 1.2's with the core reset held released, and the proof fails without
the hold at exactly the nine SRAM clock-gate enables (`equiv-eco-1`); cycles
per CU, decision latency and every bench run at every `N_MULT` are unchanged
(`sizes-2`). The router's behaviour on a small change (release 1.2's
`eco-5`) is explained and fixed: the routed database keeps guides for every
net, so the router took the whole block as its work, and it reads the routed
clock nets back without their tapers, which gave 1,329 of the 1,330 markers
(`router-trial-1`). The ECO's router now routes only the changed nets, in
minutes, with every other net's wiring held and given back as it was. It
reads the held wiring as fixed special wiring and skips some checks against
it (a wide-metal spacing on M4 in `signoff-7`, an end-of-line keep-out on M2
in `signoff-9`), so the changed nets keep 72 nm from M4 up, and the stage
checks its routed nets with the router's own rule engine, every net regular,
and routes again around any spot that it finds (`eco-route-check-1`,
`eco-9`). The four-state check's netlist failure at power-up came from its
flip-flop models, which took the first edge of a clock that is low from the
start as an edge from an unknown clock; they now read the clock 1 ps after
time 0, and their self-test fails on the old models (`xstate-models-1`).

Closed on the way to release 1.4: the repository's sources are release
1.3's, with the patches kept in `eco/` as the record of that ECO; release
1.2's sources are a copy with the patches taken back, whose synthesis is
run `synth-32`'s netlist and database byte for byte (`synth-base-1`), and
release 1.3's configuration passed again on `eco-9` with `signoff-10`'s
figures (`signoff-11`, SIGNOFF PASS, nothing pending, every own check).
The second testbench's failures on release 1.3's final netlist
(`probe-drs-1`) came from the project's clock-gate model in Verilator, not
from the block: a falling `clk` edge that wakes no process in Verilator
5.046, once a CU, was missed by the four-state latch, which Verilator runs as
a triggered process, and four gates then passed the next edge with the
enable of the cycle before (`probe-drs-2`: the RTL with that model fails the
same 7 runs). Under Verilator the model is now the RTL's plain latch, and the
second testbench passes all 13 runs on release 1.3's final netlist at 1.0 ns
(`probes-netlist-1`) and on the grade's at 875 ps (`probes-netlist-2`), with
an injected `u_drs` fault still failing. No earlier result changes: the
four-state netlist check runs on Icarus with the unchanged model, and the
scan shift simulation uses the kit's models.

Closed in release 1.4 (`eco-14`, run `signoff-16`): every check of the
sign-off command on the grade's configuration (SIGNOFF PASS, nothing
pending), among them setup at 875 ps in both modes at SS, TT and FF (+7.9 ps
at SS), hold (+7.8 ps at FF with the released repair margins), routing, LVS,
parasitics, DRC, slew, capacitance and fanout, port buffers, clocks and port
skew, SDC against the grade's limits, exceptions, equivalence with the RTL,
gate-level simulation at 875 ps, IR drop (1.27%) and goals (cycles, latency,
outline); the own checks on the same database: clock insertion 274.9 ps and
skew 42.7 ps, SLVT 3.44%, outline, layers, scan shift through all eight
chains, the four-state check on the RTL and the final netlist, the second
testbench on the final netlist at 875 ps (`probes-netlist-3`), both power
ratios (0.320 and 0.087) and the standard cells' power at full load
(37.26 mW against 39.1). The same database passes under the 1.0 GHz limits
(`signoff-18`), and its figures are recorded under both names. The ECO
stage's routing check matches escaped net names (`eco-check-fix-1`); the
spot that it had let through to `signoff-14` was blocked and routed around
in `eco-14`'s second round. Release 1.4 was the default block until release
1.4.1, and release 1.3's configuration passed on its own database on this commit
(`signoff-19`, every own check). The hand-off of the grade (`handoff-12`)
wrote 47 views and read each back, and every timing model bounds the block
at 875 ps at every port, mode and corner. Its first run (`handoff-11`) found
that OpenSTA's clock to output at some ports falls as the load grows (2.5 ps
at 8 fF on `cfg_rdata[6]`), which a table through the measured points could
not bound; the tables are now held monotone in the load
(`flow/handoff/liberty.py`).

Open in release 1.4: the release bar for mutants, missed by one as in
every release (`release-6`: 25 of 30 general mutants by the design's own
bench, the same draw and survivors as `release-5`; see below). An early
timing model is not bounded just after a drop of OpenSTA's clock to output
between two measured loads; the check found no such point on this block,
but the characterization shows such drops at up to 30 outputs, and why
OpenSTA's value at a load depends on what the session timed before was not
found. Release 1.3's views (`handoff-10`) were written before the tables
were held monotone and were not written again. The open net that sign-off's
LVS found (`_002235_`, `signoff-12`) was made by the ECO stage's incremental
global route, which took the net's wiring although its pins had not
changed (`open-nets-3`); the records of release 1.4 had put it on the
router. `flow/open_nets.py` now finds such a net after every ECO routing
round and stops the stage. The ECO stage's 10 ps window for hold cells at
macro pins was taken from one path (43 cells where sign-off needed one); the
flow's timer and sign-off's agree to 0.001 ps at all 608 SRAM input pins on
the same parasitics (`macro-hold-1`), so a 1 ps window would do, but release
1.4's stage keeps its own so that it still builds `eco-14`. Releases 1.2 and
1.1.1 were not signed off again on this commit.

Closed in release 1.4.1 (`eco-16`, runs `signoff-20` and `signoff-21`):
every check of the sign-off command on its configuration (SIGNOFF PASS,
nothing pending, 29 checks, `frozen` among them) and under the 1.0 GHz
limits; the RTL's equivalence with release 1.4's (`equiv-141-1`, and its
fault run failing); and every own check on the same database: clock
insertion 274.9 ps and skew 42.7 ps, SLVT 3.43%, outline, layers, both power
ratios (0.320 and 0.087) and 37.27 mW of standard cells at full load, scan
shift through all eight chains with the 46 unused spare flip-flops on no
chain (and the check failing on a functional flip-flop taken off its chain,
`scan-exempt-fault-1`), the four-state check on the RTL and the final
netlist, the second testbench on the final netlist at 875 ps
(`probes-netlist-4`, 13 runs), and the spares' check (46 clusters, every
cell within 24.98 um; failing with one cluster left out). Release 1.4's
sources build release 1.4 byte for byte (`synth-base-2`, `eco-17`), and
release 1.3's ECO stage rebuilt its database byte for byte (`eco-18`).

Closed in release 1.5 (`eco-21`, runs `signoff-28` and `signoff-29`):
the store reset and revision 0x02 in metal alone, with no cell added,
removed, resized or moved, on eleven masks (M1 to M6, V1 to V5; `frozen`
with the base layers, pins, outline and V6, M7, V7, M8, V8, M9;
`metal-only-2`); every check of the sign-off command but
the goals' cell count (28 of 28 under the grade's limits), and SIGNOFF PASS
with nothing pending under the 1.0 GHz limits; the RTL's proof against
release 1.4.1's (`equiv-15-1`, and failing at exactly the five store
clock-gate enables without the hold, `equiv-15-2`); the reset-window rule,
failing on release 1.4.1's RTL and release 1.4's netlist for each store in
each case and passing on release 1.5's RTL and final netlist; and every own
check on the same database (clock insertion 275.0 ps and skew 42.7 ps, SLVT 3.43%, outline and layers, power ratios 0.320 and 0.087 with 37.27 mW of standard cells, scan shift through all eight chains with `rst_last` on chain 4, the four-state check on the RTL and the final netlist and the second testbench on the final netlist at 875 ps (`probes-netlist-7`), both with the reset rule, the spares' check, the metal-only check and the check that no mode's constraints hold a clock pin constant; `own-checks-17`). Release 1.3's configuration
passed again on this commit with its power runs and own checks
(`signoff-23`), with no stage of release 1.2 or of its ECO run again, and
release 1.4.1's copy synthesizes with its stamp unchanged (`synth-141-2`).

Closed in release 1.5 as well, in the same two whole sign-off runs with no
change to the layout (on release 1.5's block rebuilt from committed files on
this machine, `rebuild-2`, its final netlist byte for byte `eco-21`'s; the
implementation stages read the constraints as built, below, and `make
macro_checks_probe` holds each constraint file to the 55 ps checks): the SRAM macros' setup and hold checks lengthened by
10% (55 ps), which the constraints claimed for the typical-only views but
had not set before commit b5c3df7 (only `-cell_check` scales a check, and
every earlier sign-off run judged the macro inputs against the typical
50 ps), met with no repair (`macro-checks-5`: every macro pin 5.000 ps
closer, none below 0; hold +4.17 ps at FF); and every timing endpoint timed
in shift mode. OpenSTA takes a clock gate's output as 0 when its enable is
0, whatever its test enable, and the shift mode held the 28 always-on
clock gates' enables at 0 while their test enables opened them, so the timer
stopped the clock there and gave 714 endpoints behind them no check, which
no check reported. The shift constraints now give those enables 1 (commit
e4738f6), and sign-off times all 714, none below 0 (hold +5.4 ps at FF at
the closest, an SRAM chip enable). `make check_clock_constants` (an own
check, and in CI on the placed database) fails when a mode's constraints
hold a clock pin constant, and `make endpoint_cover` lists every endpoint of
the netlist that a sign-off run leaves untimed, with its cause. The
functional mode had no such gap. The run records "The SRAM macros' setup
and hold checks derated" and "Shift mode: the always-on clock gates and the
endpoints that went untimed" give each run. Release 1.4.1 is signed off
again with these constraints on its database (`signoff-30` and `signoff-31`:
SIGNOFF PASS, nothing pending; hold +4.16 ps at FF at
`u_ls3/addr_in[2]` against the 55 ps check; 712 more endpoints timed than
in `signoff-20`, none below 0), with its own checks that read the
constraints or the clock tree and its views made again (`handoff-19`).
Releases 1.4 and 1.3 are not signed off again with these constraints.

Open in release 1.5: its sign-off verdict is SIGNOFF OPEN, not PASS. The
goals of 0 cells added and 0 removed fail as sign-off counts them (2 and
2), and stand under two `tool:` rows in `signoff/pending`: sign-off's cell
count leaves out a cell with no signal connection, so the two revision
pairs that change count as cells added and removed, although `frozen` finds
every cell in its place in the same run; `make check_metal_only` stands in.
Giving each unconnected revision cell a net of its own in release 1.4.1
would let sign-off count 0, at the cost of a new release 1.4.1; not done.
`signoff run --release` (`release-9`) fails on the general mutant bar as listed (25 of 30 by the design's own bench) and on those goals. The ECO's masks reach M6: ID bit 0's old wiring lies on M6 and V5 and goes whenever that net is routed again, so routing on M5 and below would not keep more masks; keeping M6 would need the ECO to keep part of a changed net's old wiring, which the flow does not do.
Release 1.4.1's release bars (`release-141-1`, run after release 1.5's)
fail on the general mutant bar alone, one short with the same survivors
(25 of 30); its 29 other checks pass, the goals and `record` among them.
The CI run of the
previous submission failed on a full disk; `.ci/run` now stops first with a
message when less than 6 GB is free. Found on the way and mended:
`scripts/eco_copy.py` let `patch --batch` apply a hunk forward when taking
a release back ("Unreversed patch detected! Ignoring -R.") and still pass,
which made one transient copy of release 1.3's sources with a wrong
specification (its RTL and tests were right, so no result changed); the
copy now fails on that message and on fuzz (`eco-copy-fault-1`).

At power-up both resets must be asserted, and `rst_n` must not rise before
`cfg_rst_n` has been low for its minimum length (interface specification,
section Both resets).

Open in release 1.3 and weaknesses found on the way: after a reset the five
memories whose enables reset to 1 still make one read, at the first edge at which the reset is no longer in effect, at an
address left from before it. The ECO's own routing check keeps only markers
that involve a changed net. In `eco-route-check-1` it also found 149 markers
among held nets that sign-off's routing check does not report (`signoff-9`
found only the three of the spot), which were not examined one by one.
The datapath lever of release 1.2 (sizing down after global route) gave no
power and took the setup margin to 5 ps, so it is not used (run
`trial-recover`).

Open in both releases (the same items as in release 1.1):

* The release bar for mutants (runs `release-2` and `release-3`): at a release only the
  design's own testbench counts, and it catches 25 of the 30 general
  mutants against 26. The checkers bound into the clock gates and `u_drs`
  catch two more (one only changes power, one rewrites entries that are
  never read again), but the design's own testbench may not reach inside
  the design, as sign-off's design check holds, so they run as a second
  testbench, which a release does not count. The other three survivors
  reach no output under any input that was found (two are redundant terms
  of busy signals, one adds bank loads that are overwritten or repeat what
  the bank holds), and sign-off's proof stopped without an answer on all
  five. The run records of the fourth closure pass and of release 1.0.1
  give each. The design and the draw stay as they are.
* At `N_MULT` = 24 a decision leaves 2,598 to 2,600 cycles after the first
  beat, above the requirements' 2,560, and no slot length can mend it (the
  specification's Transform sizes section). Only 32, 40 and 48 meet every
  figure of the requirements. The sizes other than 32 are trial builds: not
  routed, not signed off, and not simulated as netlists or with the second
  testbench.

Known weaknesses, not failing any check: the SRAMs are the kit's abstract views with
typical timing only, so every SRAM path, the SRAM power and LVS at the macros
are estimates. Hold at FF is met by 4.2 ps in release 1.5, at an SRAM data input against the lengthened 55 ps check (7.8 ps in releases 1.4 and 1.4.1 and 1.6 ps in release 1.3 against the typical 50 ps; 1.8 ps in release 1.2, 2.9 ps in release 1.1.1).
Detailed routing needs 41.2 to 42.4 GB of the machine's 47. Sign-off runs the second testbench on the RTL only, and
its gate checker binds to the RTL's clock-gate cell, which the netlists
replace with its SLVT twin; the project's own run on the final netlists
(`make check_probes_netlist`) has no gate checker for the same reason. In
Verilator 5.046 the lane's testbench loses a falling `clk` edge about once a
CU, for a reason not found; the models now see through it, but a lost edge
on a flip-flop's own clock would make that flip-flop skip an edge, and the
Verilator form of the gate model has no self-test of its own. The timing models are checked by OpenSTA, which
also measured the block for them: a reader that interpolates Liberty tables
otherwise, or takes an input's capacitance from the late view in min
analysis, is not covered. Between the check's points the models rest on the
measured midpoints and a 0.25 ps guard, not on a proof, and an early view
is not bounded just after a drop of OpenSTA's clock to output between two
measured loads. The early views leave
the wire of each input net out of its capacitance, which makes hold behind a
driver up to 14.6 ps pessimistic (`rst_n`, SS, release 1.1.1) and 11.4 ps
(release 1.2).

The shift constraints give the always-on clock gates' enables the case
value 1, where the logic holds them at 0, because OpenSTA would otherwise
stop the clock at those gates (above); with the test enable at 1 the gate
passes the clock either way. A chip that times the lane's netlist in shift
mode with its own constraints needs the same value, or the registers behind
those gates go untimed without a warning; the resolved shift constraints of
the hand-off carry it. The check derate on the SRAMs rests on the
views' typical 50 ps: 10% more is a margin chosen for the missing corners,
not a measured figure.

## Hand-off views

`make handoff` builds the views for chip integration under `build/handoff-1.4/`
(`build/handoff-1.3/` with `BLOCK=1.3`, `build/handoff-1.2/` with `BLOCK=1.2`
and `build/handoff/` with `BLOCK=1.1.1`)
from the database that sign-off read and from its sign-off runs, and reads each
one back: the GDS with the SRAM views merged, an abstract LEF, the timing
models, the netlist with and without physical cells, sign-off's SPEF at each
corner, the resolved SDC of each mode, the power reports at full, quarter and
idle load with the window of each bench run, and the scan enable's arrival and
slack at every test pin at SS and FF. None of them is committed.

The timing models come in two views for each mode (functional, and scan
shift at 100 MHz) and corner (SS, TT, FF): `rqt_lane_func_SS_early.lib` for
min analysis, whose clock-to-output arcs are each output's earliest, and
`rqt_lane_func_SS_late.lib` for max analysis, with the latest; both carry
the lane's worst setup and hold margins and its clock tree paths, as tables
over the clock's slew and the load or input slew. The project characterizes
the block for them (`flow/handoff/characterize.tcl`, `flow/handoff/liberty.py`),
one OpenROAD session a mode and corner with only that corner loaded, and
holds each clock-to-output table monotone in the load (a late table never
falls, an early one never rises, as the load grows), since OpenSTA's value
can drop by a few picoseconds between two loads (`handoff-11`). Then
`make handoff` times the block and a top holding each model at 3 clock
slews, 4 loads from 2 to 10 fF and 2 input slews, and fails unless every
arc of the model lies on the safe side of the block's; every difference is
in `model_check_*.tsv`. The check also drives every
input with a `BUFx4_ASAP7_75t_R`, since an input pin's capacitance is the
cell pins' alone in the early view and the whole net's in the late view.
On release 1.2's database (run `handoff-8`, after `signoff-6`) it wrote 47
views and read each one back: the GDS in KLayout (261.144 x 174.15 um, the
nine SRAM instances), the abstract in OpenROAD (305 pins, supply pins on M9
only), each pair of timing views inside a top, the netlist at each corner
with its parasitics and constraints (functional setup and hold equal to
sign-off's, +28.9 and +25.6 ps at SS), the physical netlist and the power
reports. Every model passed its check at every port of each mode and corner,
the closest arc by 0.163 ps. Its first run failed that check at 42 inputs
whose first cell is the kit's hold cell `HB4xp67`, by up to 0.36 ps of hold
behind the driver, because the early view took each input pin's
capacitance at the high end of its range (0.71 fF) where min analysis reads
the low end (0.43 fF); the early view now takes the low end. On release
1.1.1's database (`handoff-7`) every model passed with the high end.

The integration notes (`doc/integration.rst`) give the pins, clock arrivals,
port budgets, the views to read for each analysis and the check of model
against block, supply pins and drop, reset and programming order, the scan
chains with the scan enable's timing, and how each view is made, with the
figures of `signoff-6` and `handoff-8`.

## Test command

    make ci

`.ci/run` installs pytest and `patch` if they are missing, stops with a
message when the disk that holds `build/` has less than 6 GB free (a clean
run writes about 2.6 GB, and a full disk made the tools fail part-way with
errors that do not name it), and calls it. It
runs the model's tests and those of the timing models' table bounds and check
(on made-up inputs), `signoff run signoff/rqt_lane_1_5.toml --only
lock,design,bench,mutants,coverage` on release 1.5's design (the
repository's), release 1.4's testbench on release 1.4's design from its copy
(`signoff run signoff/rqt_lane_1143.toml --only lock,design,bench`), the
testbench at `N_MULT` 24, 40 and 48 (`make bench_sizes`, about a minute),
the four-state reset check with its SRAM check on the RTL, the grade's flow
through global placement with `scripts/check_floorplan.py` (synthesis of
release 1.4's RTL from its copy with the grade's constraints), `signoff run
--early` on the placed database with release 1.4's configuration, the
check that no mode's constraints hold a clock pin constant on that database
with its fault run (`make clock_constants_early`), the
equivalence of release 1.3's RTL with release 1.2's (`make equiv_eco`),
that of release 1.4.1's RTL with release 1.4's, with its fault run (`make
equiv_1_4_1`), and that of release 1.5's RTL with release 1.4.1's, which
must hold with the core reset held released and fail at exactly the five
store clock-gate enables without that hold (`make equiv_1_5`).

## Building and signing off

Six blocks can be built from this checkout, chosen by one variable. The
repository holds release 1.5's RTL and tests. Each older release is built
from a copy of the repository with the later releases' patches in `eco/`
taken back, newest first: release 1.4.1 from `build/base-1.4.1/src` (`make
base_copy_1_4_1`), releases 1.3 and 1.4 from `build/base-1.4/src` (`make
base_copy_1_4`), releases 1.2 and 1.1.1 from `build/base-1.2/src` (`make
base_copy`); see the release notes' "Sources of each release". The
constraints in `constraints/` lengthen the SRAM macros' setup and hold checks
by 10% since commit b5c3df7 (`eco/sram_check_derate.patch`), after every
release's layout was made, so the implementation stages of every block
(synthesis to the ECO stages) read the constraints with that patch taken
back, which `make` writes into `build/constraints-built`; sign-off, the own
checks, the hand-off and `make macro_checks` read the repository's. `make
macro_checks` (after a sign-off run of the grade's block) times every SRAM
input pin in each mode and under both limits at SS, TT and FF, with the
constraints as built and with the repository's (inputs tied to a constant
listed as such; the shift enable's case value moved to the scan
flip-flops and the always-on gates' enables freed, since with the kit's
cell views OpenSTA passes no rising edge through a clock gate whose enable
or test enable is held at 1), `make endpoint_cover` (after both whole
sign-off runs) lists every timing endpoint of the netlist that their tables
leave out, by mode and cause, and `make
macro_checks_probe` (one of release 1.5's own checks) shows on a small
design that each constraint file gives the macros 55 ps checks. The default
block is release 1.5 (`BLOCK=1.5`): `make eco_synth_1_5` synthesizes the
repository's RTL in `build/eco-1.5/synth`, `make eco_1_5` runs
`flow/eco_1_5.tcl` on release 1.4.1's final database, then the routing
rounds and `flow/eco_keep.tcl`, into `build/eco-1.5/flow` (`make
eco_1_5_timing` times the rewired paths in the flow's timer), and sign-off
reads `signoff/rqt_lane_1_5.toml` (`make signoff_1000`:
`signoff/rqt_lane_1_5_1000.toml`), with folders `build/signoff-1.5`,
`build/handoff-1.5` and `build/checks-1.5`; `make check_metal_only` is its
own check of a change in metal alone, and `make check_clock_constants` its
check that no mode's constraints hold a clock pin constant (shown failing on
the shift constraints without the always-on gates' enable value). With `BLOCK=1.4.1`, `make
eco_synth_1_4_1` synthesizes release 1.4.1's RTL from its copy in
`build/eco-1.4.1/synth`, `make eco_1_4_1` runs `flow/eco_1_4_1.tcl` on
release 1.4's final database into `build/eco-1.4.1/flow`, and sign-off
reads `signoff/rqt_lane_1_4_1.toml` (and `signoff/rqt_lane_1_4_1_1000.toml`),
with folders `build/signoff-1.4.1`, `build/handoff-1.4.1` and
`build/checks-1.4.1`. Release 1.4 builds with `BLOCK=1.4` (below). With `BLOCK=1.3`
every target builds, signs off and hands off release 1.3's
block: release 1.2's block as below, and on its final database the ECO.
`make eco_synth` synthesizes release 1.3's RTL from its copy in `build/eco-1.3/synth`,
`make eco_1_3` runs `flow/eco_1_3.tcl`, then `flow/eco_route.tcl` and
`flow/eco_check.tcl` in up to three rounds, into `build/eco-1.3/flow`, and
sign-off reads `signoff/rqt_lane_1_3.toml`, with folders
`build/signoff-1.3`, `build/handoff-1.3` and `build/checks-1.3`. `make
equiv_eco` proves release 1.3's RTL equal to release 1.2's with the core
reset held released and shows the proof failing without the hold. With
`BLOCK=1.2` the same targets build, sign off and hand off release 1.2's
block, which recovers power and area after synthesis: its settings are
`flow/config_1_2.mk`, the hooks in `flow/recovery/` and the ECO script
`flow/eco_1_2.tcl`, and its folders are `build/flow-1.2`,
`build/signoff-1.2`, `build/handoff-1.2` and `build/checks-1.2`. With
`BLOCK=1.1.1` the same targets build, sign off and hand off release 1.1.1's
block in `build/flow`, `build/signoff` and `build/handoff`, from stage
inputs made of the same files and strings as at its release (commit
42af472); its hand-off then has this release's early-view input
capacitance. Releases 1.1.1 and 1.2 start from the same synthesized netlist
and floorplan, and `make check_synth` holds the netlist to run `synth-32`'s,
byte for byte. With `BLOCK=1.4` the targets build the 1.143 GHz grade from
release 1.3's RTL (its copy) with `flow/config_1_4.mk` and
`constraints/rqt_lane_1143.func.sdc`, in `build/flow-1.4`, and sign-off
reads `signoff/rqt_lane_1143.toml` (`signoff/rqt_lane_1143_1000.toml` for the
same block under the 1.0 GHz limits, `make signoff_1000`), with folders
`build/signoff-1.4`, `build/handoff-1.4` and `build/checks-1.4`. The
grade's ECO stage (`flow/eco_1_4.tcl`) puts hold cells before macro pins
within 10 ps of a hold miss, repairs slew, setup and hold, routes again the
nets in `flow/eco_1_4_reroute.txt` and those that `flow/open_nets.py` finds
open in the routed block, and routes only the changed nets, in up to three
rounds checked by `flow/eco_check.tcl` and `flow/open_nets.py`. `flow/gap/gap.py` times a
database at the grade's clock by class of path (run record "Release 1.4:
the 1.143 GHz grade"), and `make check_probes_netlist` runs the second
testbench on the final netlist of releases 1.3 and 1.4 at their periods
(about 35 minutes, most of it the Verilator build, 10 GB).
`scripts/check_block_files.sh BLOCK TARGET...` runs targets under `strace`
and fails if they touch the other block's build folders.
`flow/trial.sh NAME FROM TO` runs a trial of release 1.2's settings
(`flow/trials/NAME.mk`) from placement, the tree or global route of the
block's build into `build/trials/NAME`, and `scripts/trial_power.py` measures
a trial's power on its own netlist with the locked testbench.

`make -k signoff` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, the clock tree, global and detailed route, the final
database and GDS, and the ECO stage (`make eco`) that repairs the routed block
against its own extraction into the flow variant `eco`. It then runs one whole
`signoff run` on the ECO result, the quarter and idle power workloads, and the
project's own checks. `VARIANT=base` reads the routed block before its ECO
stage instead. `make handoff` follows it. Detailed routing runs on 8 threads
and peaked at 41.2 GB of the machine's 47 (run `route-7`; 41.6 GB in
`route-6`), so nothing large should run beside it. The ECO stage starts its
router only when a change reaches a net, and that router needs as much
memory as the full route (43.8 GB in `eco-5`), so nothing large may run
beside it either. Release 1.3's ECO routes only its changed nets: the stage,
with two routing rounds and their checks, took 34 minutes and 16.7 GB
(`eco-9`), and its whole sign-off run 28 minutes, with the power runs and
the own checks beside it in 30 (`signoff-10`). For the grade, detailed
route took 1 hour 50 minutes at 41.4 GB (`route-8`), the ECO stage with two
routing rounds 41 minutes (`eco-14`), and the sign-off run with its two
power runs 30 minutes (`signoff-16`); one whole sign-off run holds up to
about 25 GB (33.6 GB at its peak in `signoff-26`), and two beside each
other with a netlist simulation overran the machine's memory
(`signoff-17`). Run one make at a time in a checkout, since the stages
share their input stamps and the copies of older releases: two makes of
release 1.5 started together both wrote release 1.4's copy, and one of them
stopped with a file missing (the power runs of `signoff-26`, run again
alone as `power-quarter-26` and `power-idle-26`). Each stage reruns only when the content of its
inputs changes. For release 1.2, from detailed route on, the stages took
about 2 hours 50 minutes: detailed route 1 hour 49 minutes, final views 7,
ECO stage 9 (`eco-6`, no net changed), and the whole sign-off run 28 with
the two power runs and the own checks 18 more (`route-7` to `signoff-6`).
Placement and the tree took 23 minutes and global route 12 in
`block-1.2-grt`. For
release 1.1.1 the stages from placement on took about 4 hours 20 minutes
(`route-6`, `eco-3` and `signoff-4`). From
an empty build folder, synthesis included, `make -k signoff` took 4 hours 20
minutes in all and `make handoff` 6 minutes (run `rebuild-1`).
`make handoff` took 16 minutes on 8 sessions at once (runs `handoff-6` and `-7`), most of it
in the characterization of the timing models, and `make model_check_fault`
one and a half to two minutes after it.
`make check_checkers` builds the testbench with two injected faults and shows
each bound checker failing on its own (about 5 minutes). `make equiv_release`
proves the RTL at the default `N_MULT` equal to release 1.0's (commit
f464d98, read from the repository's history) in about a minute, and
`scripts/equiv_release.py --fault` shows it failing on one changed bit.

A trial build of another size takes its own build folder and the size, for
example `make cts WORK=$PWD/build/trial/n24 N_MULT=24` (synthesis,
placement on an outline scaled from its synthesis, and the clock tree with
its repair, about 20 minutes at 24). The released lane is always built at
the RTL's default of 32.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its asap7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and its
Python module (for the layout picture and the GDS read-back) and Python 3 with
pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, vector generator and tests |
| `tb/` | top-level testbench and its checkers, unit benches, simulation models |
| `tests/cases/` | vectors written by `model/gen_cases.py` and `scripts/gen_tu_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, supply grid, scan, clock tree, ECO and hand-off scripts; release 1.2's hooks (`recovery/`) and trial settings (`trials/`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks, the layout picture, trial power and the power, hold and clock-tree breakdowns |
| `runs/` | run table and records |

# Hoiho-RQT lane

`rqt_lane` is the residual-quadtree split-decision lane of an 8K HEVC
encoder, built as one flat ASAP7 block for 1.0 GHz. Each lane takes the
residual of a 32x32 luma coding unit with its QP and lambda, runs the HEVC core
transform at 32, 16, 8 and 4 points on one shared multiplier array, quantizes
and measures distortion two coefficients a cycle, estimates rate from
programmed tables and merges costs bottom-up. It returns 21 split flags with
the best cost and the levels of the chosen transform units, one coding unit
every 2,048 cycles. Nine SRAMs hold the residual, the transposes, the levels
and the per-TU distortion and rate. The transform's multiplier count
`N_MULT` is a parameter (24, 32, 40 or 48), and the block is built and
signed off at 32.

![routed lane](runs/routed_1_2.png)

The picture is release 1.2's routed block: run `route-7` after its ECO stage
`eco-6`, flow and settings of commit 88541ee. Release 1.2 recovers power and
area from release 1.1.1's lane after synthesis. Its RTL (commit 1104ca2), its
synthesized netlist (byte for byte that of run `synth-32`), outline, macro
placement, constraints and testbench are release 1.1.1's, and the block is
rebuilt from global placement on with its scan chains ordered by clock-gate
copy, gate trees of `BUFx6f`, no dummy loads, the clock trunk one size down
and the kit's hold cells for the hold repairs. Its whole sign-off run,
`signoff-6`, ends in **SIGNOFF PASS** (28 checks passed, nothing pending),
and the project's own checks pass on the same database: clock insertion 275.1 ps and skew 45.0 ps at SS,
power ratios of 0.090 at idle and 0.322 at quarter load, the frozen outline,
scan shift through all eight chains and the four-state reset check.
Against release 1.1.1's `signoff-5` it spends 32.62 mW of standard-cell
power at TT and full load against 38.17 mW (-14.5%), 10.50 and 2.93 mW at quarter load and idle against
12.53 and 3.78, its clock network 7.46 against 12.21 mW at full load and
2.35 against 3.19 mW at idle, with 1,709
hold buffers against 6,583 and 17,583.6 um2 of cells against 18,289.1. Setup
is met by 28.9 ps at SS and hold by 1.8 ps at FF. `make handoff` (`handoff-8`)
wrote the 47 views and read each back, and every timing model passed its
check against the block at every port, mode and corner (80,064 arcs,
closest 0.163 ps), after the early views' input capacitance was corrected
to the low end of each pin's range. The run
record "Release 1.2: power and area recovery, routed and signed off" gives
each figure before and after, and `doc/release.rst` what changed.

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
routed figures are release 1.2's: run `route-7` (RTL of commit 1104ca2, flow
and settings of commit 88541ee) with its ECO stage `eco-6`, signed off in
run `signoff-6` with the power runs `power-quarter-6` and `power-idle-6`
and the own checks, whose figures `runs/signoff.csv` now holds. The bench,
coverage and mutant figures are those of `signoff-6`, and the scan enable's
and the timing models' come from `make handoff` on the same database
(`handoff-8`). Release 1.1.1's figures are in its run records and in the
release notes. The other transform sizes are in the specification
(Transform sizes), from runs `sizes-1` and the trial builds.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | signoff-6 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | signoff-6 | met |
| Bench on the RTL and gate-level runs | every run passes | 16 of 16; gatesim 24 of 24 | signoff-6 | met |
| Bench at `N_MULT` 24, 40 and 48 | each size's figures | 12 of 12 runs; 2,277 cycles a CU at 24, 2,048 at 40 and 48 | sizes-1 | met |
| RTL at 32 against release 1.0's | equal | 43,478 of 43,478 points proven | equiv-1 | met |
| Synthesis at 32 against release 1.0's netlist | byte-identical | byte-identical | synth-32 | met |
| Coverage, lines and branches | 90% | 100%, 100% | signoff-6 | met |
| Mutants, general draw | 26 of 30 | 27 of 30 (25 by the design's own bench) | signoff-6, release-3 | met; release bar missed by one |
| Mutants, control draw | 14 of 20 | 18 of 20 (16 by the design's own bench) | signoff-6 | met |
| No unknown control output after reset | passes | passes | signoff-6 (own check) | met |
| Outline | frozen die, 3:2 | 261.144 x 174.150 um, 1.4995 | signoff-6 | met |
| Cells | about 125,000 (sign-off bar 144,000) | 125,360 synthesized, 127,599 placed (134,292 in release 1.1.1) | signoff-6 | met |
| Setup, worst corner and mode | 0 | +28.9 ps (func, SS) | signoff-6 | met |
| Hold, worst corner and mode | 0 | +1.8 ps (FF; +2.9 ps in release 1.1.1) | signoff-6 | met |
| Clock insertion, clk, SS, own check | 350 ps | 275.1 ps | signoff-6 | met |
| Clock skew, clk, SS, own check | 80 ps | 45.0 ps | signoff-6 | met |
| Port skew, clk | 50 ps | 12.9 ps | signoff-6 | met |
| Scan enable, shift mode, tester's window | figure only | change 38.0 ps (FF) after the last shift edge to 616.9 ps (SS) before capture | handoff-8 | figure |
| Timing models bound the block, both modes, SS, TT, FF | every arc on the safe side | 80,064 arcs at 27 points, every one on the safe side; closest 0.163 ps (hold of `cfg_wdata[10]`, FF), largest 11.4 ps (a hold margin behind a BUFx4) | handoff-8 | met |
| Check of the models seen failing | fails on a latest-only model as the early view | fails: 5,934 misses | model-check-fault-3 | met |
| Hold buffers after the tree | as few as the tree allows | 1,635 (6,019 in route-6, 14,664 in route-1) | block-1.2-grt | measured |
| Detailed route | clean | 0 violations, 7 iterations, 1 h 49 min, 41.2 GB | route-7 | met |
| Routing, LVS (traced) | clean | clean | signoff-6 | met |
| Netlist structure | no undriven net, no fighting drivers | none | signoff-6 | met |
| Slew | 320 ps | worst 253.1 ps (SS) | signoff-6 | met |
| DRC | no class beyond a stock block's | 0 markers | signoff-6 | met |
| Static IR drop per rail | 2% | 0.85% | signoff-6 | met |
| SLVT share | 25% of cells | 2.25% | signoff-6 (own check) | met |
| Power at TT, full load | figure only | 56.71 mW (32.62 mW cells, 24.09 mW SRAMs) | signoff-6 | figure |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.322 | power-quarter-6 | met |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.090 | power-idle-6 | met |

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

Open in release 1.2 and weaknesses found on the way: hold at FF is met by
1.8 ps, against 2.9 ps in release 1.1.1, and the three closest paths all end
at SRAM data inputs. The ECO stage's router did not converge on a change of
four nets (run `eco-5`: it went over the whole block and held 1,330 spacing
markers on M1 and M2 through two passes), and its cause was not found. The
stage now mends hold misses by swapping a `BUFx2` for the pin-compatible
`HB2xp67` in place, which served here, but a miss that needs a new buffer
would still send it to that router. The datapath lever (sizing down after
global route) gave no power and took the setup margin to 5 ps, so it is not
used (run `trial-recover`). The release bars (`signoff run --release`) were
not run on release 1.2's database; its RTL and testbench are those of
`release-3`.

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

Known weaknesses, not failing any check: for about 17 cycles of the power-up
reset five SRAMs are enabled for reading at an unknown address (the stores are
written before they are read, so nothing uses the data), and a few immediate
assertions in the transform are not guarded against unknown state before the
first reset (two in `rqt_xform_rowload` fire from a random start before the
reset synchronizer asserts). The SRAMs are the kit's abstract views with
typical timing only, so every SRAM path, the SRAM power and LVS at the macros
are estimates. Hold at FF is met by 1.8 ps (2.9 ps in release 1.1.1).
Detailed routing needs 41.2 to 42.4 GB of the machine's 47. The second testbench runs on the RTL only, and
its gate checker binds to the RTL's clock-gate cell, which the netlists
replace with its SLVT twin. The timing models are checked by OpenSTA, which
also measured the block for them: a reader that interpolates Liberty tables
otherwise, or takes an input's capacitance from the late view in min
analysis, is not covered. Between the check's points the models rest on the
measured midpoints and a 0.25 ps guard, not on a proof. The early views leave
the wire of each input net out of its capacitance, which makes hold behind a
driver up to 14.6 ps pessimistic (`rst_n`, SS, release 1.1.1) and 11.4 ps
(release 1.2).

## Hand-off views

`make handoff` builds the views for chip integration under `build/handoff-1.2/`
(`build/handoff/` for `BLOCK=1.1.1`)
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
one OpenROAD session a mode and corner with only that corner loaded. Then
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

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests and those of the timing models' table bounds and check (on made-up
inputs), `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants,coverage`,
the testbench at `N_MULT` 24, 40 and 48 (`make bench_sizes`, about a
minute), the four-state reset check, the flow through global placement with
`scripts/check_floorplan.py`, and `signoff run --early` on the placed
database, all for the default block (release 1.2). A clean clone of commit
e9ad964 passed in 17 minutes with nothing large beside it (the commits
after it change documents and run records only).

## Building and signing off

Two blocks can be built from this checkout, chosen by one variable. With
`BLOCK=1.2` (the default) every target builds, signs off and hands off
release 1.2's block, which recovers power and area after synthesis: its
settings are `flow/config_1_2.mk`, the hooks in `flow/recovery/` and the
ECO script `flow/eco_1_2.tcl`, and its folders are `build/flow-1.2`,
`build/signoff-1.2`, `build/handoff-1.2` and `build/checks-1.2`. With
`BLOCK=1.1.1` the same targets build, sign off and hand off release 1.1.1's
block in `build/flow`, `build/signoff` and `build/handoff`, from stage inputs
made of the same files and strings as at its release (commit 42af472); its
hand-off then has this release's early-view input capacitance. Both
start from the same synthesized netlist and floorplan, and `make
check_synth` holds the netlist to run `synth-32`'s, byte for byte.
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
beside it either. Run one make at a time in a checkout, since the stages
share their input stamps. Each stage reruns only when the content of its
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

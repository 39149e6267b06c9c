# Hoiho-RQT lane

`rqt_lane` is the residual-quadtree split-decision lane of an 8K HEVC
encoder, built as one flat ASAP7 block for 1.0 GHz. Each lane takes the
residual of a 32x32 luma coding unit with its QP and lambda, runs the HEVC core
transform at 32, 16, 8 and 4 points on one shared multiplier array, quantizes
and measures distortion two coefficients a cycle, estimates rate from
programmed tables and merges costs bottom-up. It returns 21 split flags with
the best cost and the levels of the chosen transform units, one coding unit
every 2,048 cycles. Nine SRAMs hold the residual, the transposes, the levels
and the per-TU distortion and rate.

![routed lane](runs/routed.png)

The picture is the routed block of run `route-6` (RTL of commit f464d98,
flow and configuration of commit b4d59a2). Its ECO stage (`eco-3`) found
nothing to repair, and its whole sign-off run `signoff-4` ends in **SIGNOFF
PASS** (28 checks passed, none open). The project's own checks pass on the
same database: clock insertion 287.8 ps and skew 40.9 ps at SS, power ratios
of 0.099 at idle and 0.328 at quarter load, the frozen outline, scan shift
through all eight chains and the four-state reset check. Release 1.0.1 is
this block, with the testbench, flow and configuration of commit 2ccafbb (see
`doc/release.rst`). Its release bars (run `release-2`) fail on one item only:
the design's own testbench catches 25 of the 30 general mutants, one short of
the 26 that a release asks of it. Run `rebuild-1` built release 1.0 (commit
a170ce1, the same RTL, flow and configuration) from an empty build folder and
reproduced every figure below.

## Outline

The outline was fixed at RTL freeze (commit 44c2b16) and is held since then:
a die of 261.144 x 174.150 um (45,478.2 um2) and a core of 257.472 x
171.990 um (44,282.6 um2). The gated RTL of commit f464d98 starts at 51.98%
utilization (cells with scan flip-flops and SRAMs over the core), against
52.0% at freeze. The specification gives the same figures.

## Targets and results

Runs are recorded in `runs/` (`runs/runs.csv` and one record each). Every
figure below comes from the RTL of commit f464d98. The routed figures come
from run `route-6` with its ECO stage `eco-3` and its whole sign-off run
`signoff-4`, with the power runs `power-quarter-4` and `power-idle-4` (flow
and configuration of commit b4d59a2, figures in `runs/signoff.csv`), and
`rebuild-1` gave each of them again from an empty build folder. The mutant
figures come from the function checks of commit 2ccafbb (`function-4`) and
the scan enable's from `make handoff` on the same database (`handoff-4`).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | signoff-4 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | signoff-4 | met |
| Bench on the RTL and gate-level runs | every run passes | 16 of 16; gatesim 24 of 24 | signoff-4 | met |
| Coverage, lines and branches | 90% | 100%, 100% | signoff-4 | met |
| Mutants, general draw | 26 of 30 | 27 of 30 (25 by the design's own bench) | function-4 | met; release bar missed by one |
| Mutants, control draw | 14 of 20 | 18 of 20 (16 by the design's own bench) | function-4 | met |
| No unknown control output after reset | passes | passes | signoff-4 (own check) | met |
| Outline | frozen die, 3:2 | 261.144 x 174.150 um, 1.4995 | signoff-4 | met |
| Cells | about 125,000 (sign-off bar 144,000) | 125,360 synthesized, 134,292 placed | signoff-4 | met |
| Setup, worst corner and mode | 0 | +22.0 ps (func, SS) | signoff-4 | met |
| Hold, worst corner and mode | 0 | +2.9 ps (FF) | signoff-4 | met |
| Clock insertion, clk, SS, own check | 350 ps | 287.8 ps | signoff-4 | met |
| Clock skew, clk, SS, own check | 80 ps | 40.9 ps | signoff-4 | met |
| Port skew, clk | 50 ps | 11.3 ps | signoff-4 | met |
| Scan enable, shift mode, tester's window | figure only | change 47.1 ps (FF) after the last shift edge to 650.1 ps (SS) before capture | handoff-4 | figure |
| Hold buffers after the tree | as few as the tree allows | 6,019 (14,664 in route-1) | route-6 | measured |
| Detailed route | clean | 0 violations, 8 iterations, 2 h 11 min, 41.6 GB (2 h 25 min, 42.4 GB in rebuild-1) | route-6 | met |
| Routing, LVS (traced) | clean | clean | signoff-4 | met |
| Netlist structure | no undriven net, no fighting drivers | none | signoff-4 | met |
| Slew | 320 ps | worst 304.3 ps (SS) | signoff-4 | met |
| DRC | no class beyond a stock block's | 0 markers | signoff-4 | met |
| Static IR drop per rail | 2% | 1.16% | signoff-4 | met |
| SLVT share | 25% of cells | 2.74% | signoff-4 (own check) | met |
| Power at TT, full load | figure only | 62.26 mW (38.17 mW cells, 24.09 mW SRAMs) | signoff-4 | figure |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.328 | power-quarter-4 | met |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.099 | power-idle-4 | met |

## What is closed and what is open

Closed: the specification, the interface specification, the review tables
(with a review of the gating change), the bit-exact reference model with its
tests, all seven units at full size with the nine SRAMs, the top-level
testbench and its checkers (all runs pass on the RTL, with full line and
branch coverage), constraints for both modes, and the flow from RTL to GDS
with the frozen floorplan, scan swap, eight stitched chains with buffered
ports, the scan-enable tree, the designed clock tree, routing on M2 to M7 and
the supply mesh on M8 and M9. The RTL gates every register group with an
idle phase, as the specification says, and every `clk` register and SRAM clock
pin sits behind exactly one gate. The register-port crossing is bounded to
1.5 ns, as the specification derives. The planned size is corrected in the
specification.

Closed on the routed block (`route-6`, `eco-3`, `signoff-4`): every check of
the sign-off command (SIGNOFF PASS, nothing pending), among them setup and
hold in both modes at SS, TT and FF, port skew, port buffers, slew,
capacitance and fanout, netlist structure, DRC, LVS, static drop, gate-level
simulation and equivalence; and the project's own checks on the same
database: clock insertion and skew, both power ratios, the outline, the SLVT
share, routing layers and supply pins, scan shift through every chain and
the four-state reset check. A build of release 1.0's commit (a170ce1, the
same RTL, flow and configuration) from an empty build folder (`rebuild-1`)
gave SIGNOFF PASS with the same figures, and the hand-off views now give the
tester the scan enable's timing (`handoff-4`).

Open:

* `N_MULT` = 24 would need a slot length that the sequencer does not
  support. It stays in `signoff/pending` as the only row.
* The release bar for mutants (run `release-2`): at a release only the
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

Known weaknesses, not failing any check: for about 17 cycles of the power-up
reset five SRAMs are enabled for reading at an unknown address (the stores are
written before they are read, so nothing uses the data), and a few immediate
assertions in the transform are not guarded against unknown state before the
first reset (two in `rqt_xform_rowload` fire from a random start before the
reset synchronizer asserts). The SRAMs are the kit's abstract views with
typical timing only, so every SRAM path, the SRAM power and LVS at the macros
are estimates. Hold at FF is met by 2.9 ps. Detailed routing needs 41.6 to
42.4 GB of the machine's 47. The second testbench runs on the RTL only, and
its gate checker binds to the RTL's clock-gate cell, which the netlists
replace with its SLVT twin.

## Hand-off views

`make handoff` builds the views for chip integration under `build/handoff/`
from the database that sign-off read and from its sign-off runs, and reads each
one back: the GDS with the SRAM views merged, an abstract LEF, Liberty timing
models at SS, TT and FF (each written with only its corner loaded), the
netlist with and without physical cells, sign-off's SPEF at each corner, the
resolved SDC of each mode, and the power reports at full, quarter and idle
load with the window of each bench run, and the scan enable's arrival and
slack at every test pin at SS and FF. None of them is committed. On the
released database (`signoff-4`, run `handoff-4`) it wrote all 32 views and
read each one back: the GDS in KLayout (261.144 x 174.15 um, the nine SRAM
instances), the abstract in OpenROAD (305 pins, supply pins on M9 only),
each timing model inside a top, the netlist at each corner with its
parasitics and constraints (functional setup and hold equal to sign-off's,
+22.0 and +20.8 ps at SS), the physical netlist and the power reports. The
SS model's setup and hold arcs equal the block's at every input, and its
clock-to-output arcs are up to 27.8 ps late (latest) and 42.4 ps late
(earliest) against the block's. The integration notes
(`doc/integration.rst`) give the pins, clock arrivals, port budgets and the
model comparison, supply pins and drop, reset and programming order, the
scan chains with the scan enable's timing, and how each view is made, with
the figures of `signoff-4` and `handoff-4`.

## Test command

    make ci

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests, `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check, the flow through global placement with
`scripts/check_floorplan.py`, and `signoff run --early` on the placed
database. A clean clone of commit f0de4e2 passed in 19 minutes with
nothing beside it (23 minutes for commit e0dbb44 beside a whole sign-off
run).

## Building and signing off

`make -k signoff` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, the clock tree, global and detailed route, the final
database and GDS, and the ECO stage (`make eco`) that repairs the routed block
against its own extraction into the flow variant `eco`. It then runs one whole
`signoff run` on the ECO result, the quarter and idle power workloads, and the
project's own checks. `VARIANT=base` reads the routed block before its ECO
stage instead. `make handoff` follows it. Detailed routing runs on 8 threads
and peaked at 41.6 GB of the machine's 47 (run `route-6`), so nothing large
should run beside it. The ECO stage starts its router only when a repair
changed a net, and that router needs as much memory as the full route, so
nothing large may run beside it either (`eco-2` was killed out of memory at
42.6 GB with about 3 GB of other work beside it). Run one make at a time in
a checkout, since the stages share their input stamps. Each stage reruns
only when the content of its inputs changes. From placement on, the stages
took about 4 hours 20 minutes for `route-6`, `eco-3` and `signoff-4`
(placement and tree 25 minutes, global route 23, detailed route 2 hours 20,
final views 10, ECO 15, sign-off with its power runs 38, own checks 8). From
an empty build folder, synthesis included, `make -k signoff` took 4 hours 20
minutes in all and `make handoff` 6 minutes (run `rebuild-1`).
`make check_checkers` builds the testbench with two injected faults and shows
each bound checker failing on its own (about 5 minutes).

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
| `flow/` | flow settings, floorplan, supply grid, scan, clock tree, ECO and hand-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | run table and records |

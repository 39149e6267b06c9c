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

The picture is the routed block (run `route-1`). The block is routed and has
a GDS, and it is not signed off: the whole sign-off run `signoff-1` ends in
SIGNOFF FAIL, with every failing item listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 44c2b16, and every figure below comes from it.
The floorplan that it gives is a die of 261.144 x 174.150 um (45,478.2 um2)
and a core of 257.472 x 171.990 um (44,282.6 um2), with a starting
utilization of 52.0% (cells with scan flip-flops and SRAMs over the core).
The specification gives the same figures under RTL freeze.

## Targets and results

Runs are recorded in `runs/` (`runs/runs.csv` and one record each). Every
figure comes from the RTL of commit 44c2b16 built with the flow and sign-off
configuration of commit 8aaa670. Sign-off figures are those of run
`signoff-1`, recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | signoff-1 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | signoff-1 | met |
| Bench on the RTL | every run passes | 12 of 12 | signoff-1 | met |
| Coverage, lines and branches | 90% | 100%, 100% | signoff-1 | met |
| Mutants, general draw | 26 of 30 | 24 of 30 | signoff-1 | open |
| Mutants, control draw | 14 of 20 | 17 of 20 | signoff-1 | met |
| Bench on both netlists (gatesim) | every run passes | 24 of 24 | signoff-1 | met |
| Equivalence, netlist to RTL | proved | proved | signoff-1 | met |
| Cells | about 48,000 planned (sign-off bar 144,000) | 125,057 synthesized, 141,579 placed | signoff-1 | open |
| Outline | 3:2 | 1.4995 | route-1 | met |
| Starting utilization | 52% | 52.0% | route-1 | met |
| SLVT share | 25% of cells | 0.71% | route-1 | met |
| Clock insertion, clk, SS | 350 ps | 441.3 ps routed (475.4 ps at the tree stage) | signoff-1 | open |
| Clock skew, clk, SS | 80 ps | 110.6 ps routed (119.9 ps at the tree stage) | signoff-1 | open |
| Clock insertion and skew, cfg_clk, SS | 350 ps, 80 ps | 100.5 ps, 5.2 ps | signoff-1 | met |
| Setup, func, SS | 0 | -0.3 ps | signoff-1 | open |
| Hold, func, worst corner | 0 | -11.2 ps | signoff-1 | open |
| Hold, shift, worst corner | 0 | -73.4 ps | signoff-1 | open |
| Port skew, clk, SS | 50 ps | 59.1 ps | signoff-1 | open |
| Slew | 320 ps | 466 pins over at SS | signoff-1 | open |
| Routing, LVS (traced) | clean | clean | signoff-1 | met |
| DRC | clean | 464 markers of M8.S.1 in the 98 of 486 windows drawn | signoff-1 | open |
| Static IR drop per rail | 2% | 0.42% VDD, 0.71% VSS | signoff-1 | met |
| Signal and supply layers | M1 to M7, M8 and M9 | as required | route-1 | met |
| Scan shift through all eight chains | passes | passes | route-1 | met |
| No unknown control output after reset | passes | passes | RTL | met |
| Power at TT, full load | figure only | 61.68 mW (37.59 mW cells) | signoff-1 | measured |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.401 | power-quarter-1 | open |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.199 | power-idle-1 | open |

## What is closed and what is open

Closed: the specification, the interface specification, the review table, the
bit-exact reference model with its tests, all seven units at full size with
the nine SRAMs, the top-level testbench (all twelve runs pass on the RTL and
on both netlists, with full line and branch coverage), constraints for both
modes, and the flow from RTL to GDS with the designed floorplan, scan swap,
eight stitched chains, clock tree, routing on M2 to M7 and the supply mesh on
M8 and M9. The project's own checks (outline, SLVT share, layers, clock tree,
power ratios, scan shift, four-state reset check) run from `make signoff`.

Open, each with its figure and cause in `signoff/pending`: six general
mutants survive; setup misses by 0.3 ps and hold by up to 73 ps (mostly scan
paths); 466 pins miss the slew limit on the scan-enable tree; 14 scan ports
have no buffer; the port skew of two ungated flip-flops is 59 ps; the supply
grid's M8 straps break the M8 spacing rule at 464 places; the clk tree misses
its insertion and skew targets; idle and quarter-load power are 0.199 and
0.401 of full load, over their limits of 0.15 and 0.40. The design is about 2.6 times its planned
size, and `N_MULT` = 24 would need a slot length that the sequencer does not
support.

Known weaknesses, not failing any check: for about 17 cycles of the power-up
reset five SRAMs are enabled for reading at an unknown address (the stores are
written before they are read, so nothing uses the data), and a few immediate
assertions in the transform are not guarded against unknown state before the
first reset. The SRAMs are the kit's abstract views with typical timing only,
so every SRAM path, the SRAM power and LVS at the macros are estimates.

## Test command

    make ci

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests, `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check, the flow through global placement with
`scripts/check_floorplan.py`, and `signoff run --early` on the placed
database. A clean clone took 16 minutes on 8 threads (commit 062fbba).

## Building and signing off

`make -k signoff` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, clock tree, global and detailed route and the final
database and GDS (`make final`), then one whole `signoff run`, the quarter and
idle power workloads, and the project's own checks. It takes about three hours
on 15 cores and up to 44 GB of memory in detailed routing. Run one make at a
time in a checkout, since the stages share their input stamps. Each stage
reruns only when the content of its inputs changes. `make eco` repairs the
routed block against its own extraction into the flow variant `eco`. Its
first run stopped in detailed routing (run `eco-1`), so it is not part of
`make signoff` yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`) and its asap7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python
module (for the layout picture) and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, vector generator and tests |
| `tb/` | top-level testbench, unit benches, simulation models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, supply grid and scan scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | run table and records |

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

The picture is the routed block of run `route-5` (RTL of commit f464d98,
flow of commit 6900828), the first block of the gated RTL routed to the end
(no router violation). Its whole sign-off run, `signoff-2`, ends in SIGNOFF
FAIL on three kinds of miss, each listed in `signoff/pending`: the names of
the scan ports' nets in the written netlist, slew on 82 scan-chain hops at
SS, and 8 DRC markers where the clock trunk is drawn at twice the minimum
width on M6 and M7. Every miss of the earlier run `signoff-1` (setup, hold,
port skew, scan port buffers, M8 spacing, scan-enable slew) is gone, and the
project's own checks pass: clock insertion 288.0 ps and skew 41.6 ps at SS,
and power ratios of 0.099 at idle and 0.328 at quarter load. The block is
not signed off. The flow at commit f35c27b carries the fixes for the net
names and the trunk width, which have not been built: the next `make
signoff` reruns the flow from placement.

## Outline

The outline was fixed at RTL freeze (commit 44c2b16) and is held since then:
a die of 261.144 x 174.150 um (45,478.2 um2) and a core of 257.472 x
171.990 um (44,282.6 um2). The gated RTL of commit f464d98 starts at 51.98%
utilization (cells with scan flip-flops and SRAMs over the core), against
52.0% at freeze. The specification gives the same figures.

## Targets and results

Runs are recorded in `runs/` (`runs/runs.csv` and one record each). Every
figure below comes from the RTL of commit f464d98. The routed figures come
from run `route-5` (flow of commit 6900828) and its whole sign-off run
`signoff-2` with the power runs `power-quarter-2` and `power-idle-2`
(configuration of commit 1ffd0e9, figures in `runs/signoff.csv`); the
function rows from the bench run of CI at the same RTL.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | signoff-2 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | signoff-2 | met |
| Bench on the RTL and gate-level runs | every run passes | 16 of 16; gatesim 24 of 24 | signoff-2 | met |
| Coverage, lines and branches | 90% | 100%, 100% | signoff-2 | met |
| Mutants, general draw | 26 of 30 | 26 of 30 (24 by the design's own bench) | signoff-2 | met, see below |
| Mutants, control draw | 14 of 20 | 18 of 20 (16 by the design's own bench) | signoff-2 | met |
| No unknown control output after reset | passes | passes | CI, f464d98 | met |
| Outline | frozen die, 3:2 | 261.144 x 174.150 um, 1.4995 | signoff-2 | met |
| Cells | about 125,000 (sign-off bar 144,000) | 125,360 synthesized, 134,112 placed | signoff-2 | met |
| Setup, worst corner and mode | 0 | +18.1 ps (func, SS) | signoff-2 | met |
| Hold, worst corner and mode | 0 | +2.2 ps (FF) | signoff-2 | met |
| Clock insertion, clk, SS, own check | 350 ps | 288.0 ps | signoff-2 | met |
| Clock skew, clk, SS, own check | 80 ps | 41.6 ps | signoff-2 | met |
| Port skew, clk | 50 ps | 11.2 ps | signoff-2 | met |
| Hold buffers after the tree | as few as the tree allows | 6,019 (14,664 in route-1) | route-5 | measured |
| Detailed route | clean | 0 violations, 7 iterations, 1 h 51 min, 42.2 GB | route-5 | met |
| Routing, LVS (traced) | clean | clean | signoff-2 | met |
| Netlist structure | no undriven net, no fighting drivers | 8 undriven hold-buffer inputs and 8 scan inputs with two drivers (net naming of the scan port buffers) | signoff-2 | open, fix in the ECO stage |
| Slew | 320 ps | 82 pins over at SS (scan-chain SI pins, worst 372 ps), none at TT and FF | signoff-2 | open, fix in the ECO stage |
| DRC | clean | 8 markers of M6.W.3 and M7.W.3 on the clock trunk | signoff-2 | open |
| Static IR drop per rail | 2% | 1.15% | signoff-2 | met |
| SLVT share | 25% of cells | 2.72% | signoff-2 | met |
| Power at TT, full load | figure only | 62.25 mW (38.16 mW cells, 24.09 mW SRAMs) | signoff-2 | figure |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.328 | power-quarter-2 | met |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.099 | power-idle-2 | met |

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

Closed on the routed block of the gated RTL (`route-5`, `signoff-2`): setup
and hold in both modes at SS, TT and FF, port skew, clock insertion and skew
(own check), port buffers, the M8 spacing of signoff-1, static drop, LVS,
gate-level simulation, equivalence, and both power ratios (own check).

Open, each in `signoff/pending` with its figure and cause, so `signoff-2`
ends in SIGNOFF FAIL:

* Netlist structure: the scan port buffers leave each scan port on a net of
  another name, so the netlist written from the database shows the scan
  inputs with two drivers and 8 hold-buffer inputs undriven. The wiring is
  right. The stitching now keeps the ports' names on their nets (commit
  f35c27b), and the ECO stage renames such nets (commit 7e5112a); neither is
  built yet, and the stitching change reruns the flow from placement.
* Slew: 82 scan-chain SI pins at 358 to 372 ps at SS against 320. The ECO
  stage repairs slew on the routed block; not yet measured.
* DRC: 8 markers of M6.W.3 and M7.W.3, where the clock trunk's rule draws M6
  and M7 at twice the minimum width, an even multiple that the deck forbids.
  The fix (each layer's own width, double spacing) is in the flow (commit
  f35c27b) and needs the tree stage and both routes again.
* `N_MULT` = 24 would need a slot length that the sequencer does not
  support.

Known weaknesses, not failing any check: for about 17 cycles of the power-up
reset five SRAMs are enabled for reading at an unknown address (the stores are
written before they are read, so nothing uses the data), and a few immediate
assertions in the transform are not guarded against unknown state before the
first reset (two in `rqt_xform_rowload` fire from a random start before the
reset synchronizer asserts). The SRAMs are the kit's abstract views with
typical timing only, so every SRAM path, the SRAM power and LVS at the macros
are estimates. Four general and two control mutants survive; each changes
only internal timing or is redundant (the records list them), and the design's
own bench alone catches 80% of each draw, which is below the bar that binds
at a release. Two of the mutants that count are caught only by the checkers
bound into the clock gates and `u_drs`.

## Hand-off views

`make handoff` builds the views for chip integration under `build/handoff/`
from the database that sign-off read and from its sign-off runs, and reads each
one back: the GDS with the SRAM views merged, an abstract LEF, Liberty timing
models at SS, TT and FF (each written with only its corner loaded), the
netlist with and without physical cells, sign-off's SPEF at each corner, the
resolved SDC of each mode, and the power reports at full, quarter and idle
load with the window of each bench run. None of them is committed. On the
database of `signoff-2` it wrote every view, and the GDS, the abstract, the
three timing models, the physical netlist and the power reports read back,
but the netlist read-back with parasitics failed at every corner
(`scan_in[0] drives 2 pins without parasitics`), which is the scan port net
naming of the open items; so `make handoff` fails on this database. The
integration notes (`doc/integration.rst`) list the pins, clock arrivals,
port budgets, supply pins, reset and programming order, the scan chains and
how each view is made, with the figures of `signoff-2`; the comparison of the
timing model with the block's port timing is still that of `signoff-1`.

## Test command

    make ci

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests, `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check, the flow through global placement with
`scripts/check_floorplan.py`, and `signoff run --early` on the placed
database. A clean clone of commit c7bc88e took 20 minutes with nothing
large beside it (18 minutes at commit 6900828 beside the tree stage and
global routing).

## Building and signing off

`make -k signoff` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, the clock tree, global and detailed route, the final
database and GDS, and the ECO stage (`make eco`) that repairs the routed block
against its own extraction into the flow variant `eco`. It then runs one whole
`signoff run` on the ECO result, the quarter and idle power workloads, and the
project's own checks. `VARIANT=base` reads the routed block before its ECO
stage instead. `make handoff` follows it. Detailed routing runs on 8 threads
and peaked at 42.0 GB of the machine's 47 (run `route-4`; 40.5 GB in
`route-2`), so nothing large should run beside it. Run one make at a
time in a checkout, since the stages share their input stamps. Each stage
reruns only when the content of its inputs changes. The ECO stage has not
run to the end yet: `eco-1` stopped in detailed routing, and `eco-2` (on
`route-5`) made its repairs and was then killed out of memory in detailed
routing at 42.6 GB, with hand-off sessions of about 3 GB beside it. Its
router needs the memory of the full route, so nothing may run beside it.
`signoff-2` was therefore run with `VARIANT=base`.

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

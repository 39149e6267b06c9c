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
flow of commit 6900828), the first block of the gated RTL that was routed to
the end (no router violation). Its sign-off run has not finished at this
commit, so nothing here is signed off yet. The only whole sign-off run so far,
`signoff-1`, judged the ungated block of `route-1` (RTL of commit 44c2b16) and
ended in SIGNOFF FAIL. Since then the RTL gates every idle register group
(commit f464d98), and the flow has a designed clock tree, a scan-enable tree,
buffered scan ports, less M2 demand at global route and a trunk rule that
the rectangle-only layers allow. Every open item stands in
`signoff/pending`.

## Outline

The outline was fixed at RTL freeze (commit 44c2b16) and is held since then:
a die of 261.144 x 174.150 um (45,478.2 um2) and a core of 257.472 x
171.990 um (44,282.6 um2). The gated RTL of commit f464d98 starts at 51.98%
utilization (cells with scan flip-flops and SRAMs over the core), against
52.0% at freeze. The specification gives the same figures.

## Targets and results

Runs are recorded in `runs/` (`runs/runs.csv` and one record each). Rows of
run `signoff-1` and its power runs come from the RTL of commit 44c2b16 and the
flow of commit 8aaa670, and are recorded in `runs/signoff.csv`; they have not
been measured again on the gated RTL. Rows of runs `route-2` and the function
checks come from the RTL of commit f464d98 and the flow of commit a915d78
(clock tree at the tree stage, placement parasitics); rows of run `route-4`
come from the same RTL and the flow of commit fa1af0d.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | bench, f464d98 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | bench, f464d98 | met |
| Bench on the RTL | every run passes | 16 of 16 | bench, f464d98 | met |
| Coverage, lines and branches | 90% | 100%, 100% | bench, f464d98 | met |
| Mutants, general draw | 26 of 30 | 26 of 30 (24 by the design's own bench) | bench, f464d98 | met, see below |
| Mutants, control draw | 14 of 20 | 18 of 20 (16 by the design's own bench) | bench, f464d98 | met |
| No unknown control output after reset | passes | passes | RTL, f464d98 | met |
| Outline | frozen die, 3:2 | 261.144 x 174.150 um, 1.4995 | route-2 | met |
| Cells | about 125,000 (sign-off bar 144,000) | 125,360 synthesized | route-2 | met |
| Clock insertion, clk, SS | 350 ps (320 ps at the tree stage) | 320.4 ps at the tree stage | route-2 | not routed yet |
| Clock skew, clk, SS | 80 ps (60 ps at the tree stage) | 45.8 ps at the tree stage | route-2 | not routed yet |
| Hold buffers after the tree | as few as the tree allows | 6,019 (14,664 in route-1) | route-2 | measured |
| Setup and hold at global route, flow's estimate | 10 ps margins | +10.1 ps setup, +9.9 ps hold | route-2 | met |
| Global-route overflow | none | none | route-2 | met |
| Detailed route | clean | stopped in the 2nd iteration (5,132 violations) | route-2 | open |
| Global-route M2 demand | lower than route-3 (422,378) | 285,773, no overflow, +9.2 ps setup | route-4 | met |
| Detailed route | clean | stopped after the 12th iteration (187 violations, 186 on the clock trunk) | route-4 | open, cause fixed in route-5 |
| Detailed route | clean | 0 violations after 7 iterations, 1 h 51 min, 42.2 GB | route-5 | met |
| Setup, func, SS | 0 | -0.3 ps | signoff-1 | open, old RTL |
| Hold, func, worst corner | 0 | -11.2 ps | signoff-1 | open, old RTL |
| Hold, shift, worst corner | 0 | -73.4 ps | signoff-1 | open, old RTL |
| Port skew, clk, SS | 50 ps | 59.1 ps | signoff-1 | open, old RTL |
| Slew | 320 ps | 466 pins over at SS | signoff-1 | open, old RTL |
| Routing, LVS (traced) | clean | clean | signoff-1 | met, old RTL |
| DRC | clean | 464 markers of M8.S.1 | signoff-1 | open, old RTL |
| Static IR drop per rail | 2% | 0.42% VDD, 0.71% VSS | signoff-1 | met, old RTL |
| SLVT share | 25% of cells | 0.71% | route-1 | met, old RTL |
| Scan shift through all eight chains | passes | passes | route-1 | met, old RTL |
| Power at TT, full load | figure only | 61.68 mW (37.59 mW cells) | signoff-1 | old RTL |
| Power ratio, quarter to full (cells, TT) | 0.40 | 0.401 | power-quarter-1 | open, old RTL |
| Power ratio, idle to full (cells, TT) | 0.15 | 0.199 | power-idle-1 | open, old RTL |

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

Open, each in `signoff/pending` with its figure and cause: the gated design
has not been routed to the end or signed off, so timing, slew, port skew,
DRC, clock insertion and skew on the routed block, and both power ratios are
still the figures of the old RTL. The fixes for each of them are in the flow
(the M8 strap offset, the scan-enable tree, the scan port buffers, scan-port
hold in the flow, the designed tree, the gates on the lanes and job
registers), and their effect is not yet measured at sign-off. The gated
design is routed clean (`route-5`, after `route-4` stood at 187 router
markers on the clock trunk's wide wires on M4 and M5; see
`runs/closure_third.rst`). `N_MULT` = 24 would need a slot length that the
sequencer does not support.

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
load with the window of each bench run. None of them is committed. It has run
on the database of `signoff-1` only. The integration notes
(`doc/integration.rst`) list the pins, clock arrivals, port budgets, supply
pins, reset and programming order, the scan chains and how each view is made,
with the figures of `signoff-1`.

## Test command

    make ci

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests, `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check, the flow through global placement with
`scripts/check_floorplan.py`, and `signoff run --early` on the placed
database. A clean clone of commit 6900828 took 18 minutes, with the tree
stage and global routing running beside it (27 minutes at commit 2ddc6d6
beside detailed routing).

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
run to the end yet: its first run (`eco-1`) stopped in detailed routing, and
the script has since been changed to hold unchanged cells in place and to
route again after a pin without access.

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

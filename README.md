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

![placed lane](runs/placed_dp.png)

The picture is the design after detailed placement (run `place-1`). The block
is not routed and not signed off.

## Targets and results

Figures come from the RTL of commit 44c2b16 (bench `bench-2`, placement
`place-1`); the run records are in `runs/`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cycles per CU, back to back | 2,048 | 2,048 | bench-2 | met |
| Decision latency, no back-pressure | 2,560 | 2,519 | bench-2 | met |
| Bench on the RTL | every run passes | 12 of 12 | bench-2 | met |
| Mutants, general draw | 26 of 30 | 24 of 30 | bench-2 | open |
| Mutants, control draw | 14 of 20 | passed | bench-2 | met |
| Cells | about 48,000 planned | 125,066 | place-1 | open |
| Setup at SS, placed, ideal clock | WNS 0 | -25.6 ps | place-1 | open |
| Hold at SS, placed, ideal clock | WNS 0 | +24.4 ps | place-1 | met at placement |
| Outline | 3:2 | 261.14 x 174.15 um | place-1 | met |
| Starting utilization | 52% | 51.8% | place-1 | met |
| SLVT share | 25% of cells | 0.2% | place-1 | met at placement |
| Clock insertion and skew at SS | 350 ps, 80 ps | not built | | open |
| Setup and hold in both modes, all corners | 0 | not routed | | open |
| Static IR drop per rail | 2% | not run | | open |
| Idle and quarter-load power ratios | 0.15, 0.40 | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

## What is closed and what is open

Closed: the specification, the interface specification, the review table, the
bit-exact reference model with its tests, all seven units at full size with
the nine SRAMs, the top-level testbench (all twelve runs pass on the RTL),
constraints for both modes, the flow through detailed placement with the
designed floorplan, scan swap and eight stitched chains, and CI.

Open: six general mutants survive (listed in `signoff/pending`), the design
is about 2.6 times its planned size, placed setup misses by 26 ps, and the
clock tree, routing, GDS, power and every sign-off check after placement have
not been run. `N_MULT` is 32; 24 would need a slot length that the sequencer
does not yet support. Coverage and gate-level simulation have not been run.

## Test command

    make ci

`.ci/run` installs pytest if it is missing and calls it. It runs the model's
tests, `signoff run signoff/rqt_lane.toml --only lock,design,bench,mutants`,
the flow through global placement with `scripts/check_floorplan.py`, and
`signoff run --early` on the placed database. It takes about 25 minutes on 8
threads.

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
| `scripts/` | floorplan check and layout picture |
| `runs/` | run table and records |

run,date,rtl_commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
bench-1,2026-12-23,b3ddb9e,RTL bench,,,,,,,,bench_late_start.rst
bench-2,2026-12-23,44c2b16,RTL bench,,,,,,,,bench_late_start.rst
place-1,2026-12-23,44c2b16,detailed placement (3_5),-0.026,-0.158,0.024,not routed,not routed,17046,125066,first_placement.rst
route-1,2026-12-24,44c2b16,clock tree and repair (4_cts),0.001,0,-0.022,not routed,not routed,,,clock_tree_first.rst
route-1,2026-12-24,44c2b16,global route and repair (5_1),-0.001,-0.001,0.010,0,not routed,18755,141579,clock_tree_first.rst
route-1,2026-12-24,44c2b16,detailed route (5_2 to 6_final),-0.0003,-0.0003,,0,0 (router),18755,141579,first_signoff.rst
signoff-1,2026-12-24,44c2b16,sign-off of 6_final (both modes; SS TT FF),-0.0003,-0.0003,-0.073,0,464,18755,141579,first_signoff.rst
power-quarter-1,2026-12-24,44c2b16,power at TT on 6_final (test=quarter),,,,,,18755,141579,power_first.rst
power-idle-1,2026-12-24,44c2b16,power at TT on 6_final (test=idle),,,,,,18755,141579,power_first.rst
eco-1,2026-12-24,44c2b16,repair of the routed block (stopped in detailed route),,,,,,,,eco_first.rst
cts-trial-1,2026-12-24,44c2b16,clock tree only (delay_buffer_derate 0.25),,,,,,,,clock_tree_first.rst
cts-2,2026-12-24,f464d98,clock tree and repair (4_cts) with the stock builder,,,,not routed,not routed,,,closure_second.rst
route-2,2026-12-24,f464d98,clock tree and repair (4_cts) with the designed trunk,,,,not routed,not routed,17935,132764,closure_second.rst
route-2,2026-12-24,f464d98,global route and repair (5_1),0.010,0,0.010,0,not routed,18395,139046,closure_second.rst
route-2,2026-12-24,f464d98,detailed route (5_2) stopped in the 2nd iteration,,,,0,5132 (router; iteration 2 at 90%),18395,139046,closure_second.rst
route-3,2026-12-24,f464d98,clock tree and repair (4_cts) with the trunk nets renamed,,,,not routed,not routed,17935,132764,closure_second.rst
route-3,2026-12-24,f464d98,global route and repair (5_1),0.010,0,0.010,0,not routed,18395,139052,closure_second.rst
grt-trial-1,2026-12-24,f464d98,global route only (M2 0.55 and M3 0.35 adjustment) on the route-3 tree,,,,0,not routed,,,closure_second.rst
route-4,2026-12-24,f464d98,global route and repair (5_1) with M2 and M3 capacity cut to 45% and 65%,0.009,0,0.009,0,not routed,18394,139040,closure_third.rst
route-4,2026-12-24,f464d98,detailed route (5_2) stopped after the 12th iteration,,,,0,187 (router; 186 on clock trunk nets),18394,139040,closure_third.rst
route-5,2026-12-24,f464d98,global route and repair (5_1) with the trunk at double width on M6 and M7 only,0.010,0,0.007,0,not routed,18418,139362,closure_third.rst
route-5,2026-12-24,f464d98,detailed route (5_2) and fill,,,,0,0 (router),18418,139362,closure_third.rst
signoff-2,2026-12-24,f464d98,sign-off of route-5's 6_final (both modes; SS TT FF),0.0181,0,0.0022,0,8,18265,134112,closure_third.rst
power-quarter-2,2026-12-24,f464d98,power at TT on route-5's 6_final (test=quarter),,,,,,18265,134112,closure_third.rst
power-idle-2,2026-12-24,f464d98,power at TT on route-5's 6_final (test=idle),,,,,,18265,134112,closure_third.rst
eco-2,2026-12-24,f464d98,ECO stage on route-5 (repairs done; detailed route killed out of memory at 42.6 GB),,,,,not routed,,,closure_third.rst
handoff-2,2026-12-24,f464d98,make handoff on route-5 (every view written; netlist read-back failed on the scan port net names),,,,,,18265,134112,closure_third.rst
route-6,2026-12-24,f464d98,global route and repair (5_1) with the scan port names kept and the repair 20% under the slew limit,0.0096,0,0.0100,0,not routed,18442,139533,closure_fourth.rst
route-6,2026-12-24,f464d98,detailed route (5_2) and fill,,,,0,0 (router),18442,139533,closure_fourth.rst
function-3,2026-12-24,f464d98,RTL bench with the idle-lane latency check (lock design bench coverage mutants),,,,,,,,closure_fourth.rst
signoff-3,2026-12-24,f464d98,sign-off of route-6's 6_final (base; both modes; SS TT FF),0.0220,0,0.0029,0,0,18289,134292,closure_fourth.rst
power-quarter-3,2026-12-24,f464d98,power at TT on route-6's 6_final (test=quarter),,,,,,18289,134292,closure_fourth.rst
power-idle-3,2026-12-24,f464d98,power at TT on route-6's 6_final (test=idle),,,,,,18289,134292,closure_fourth.rst
eco-3,2026-12-24,f464d98,ECO stage on route-6 (no violation within 1 ps and 1% of slew; no net changed; router not started),,,,,0,18289,134292,closure_fourth.rst
signoff-4,2026-12-24,f464d98,sign-off of eco-3's 6_final (eco; both modes; SS TT FF): SIGNOFF PASS,0.0220,0,0.0029,0,0,18289,134292,closure_fourth.rst
power-quarter-4,2026-12-24,f464d98,power at TT on eco-3's 6_final (test=quarter),,,,,,18289,134292,closure_fourth.rst
power-idle-4,2026-12-24,f464d98,power at TT on eco-3's 6_final (test=idle),,,,,,18289,134292,closure_fourth.rst
handoff-3,2026-12-24,f464d98,make handoff on eco-3's 6_final and signoff-4 (28 views; each read back),,,,,,18289,134292,closure_fourth.rst
release-1,2026-12-24,f464d98,signoff run --release on eco-3's 6_final: SIGNOFF FAIL on mutants only (own testbench 25 of 30),0.0220,0,0.0029,0,0,18289,134292,closure_fourth.rst
rebuild-1,,f464d98,make -k signoff and make handoff from a clean clone of a170ce1 with an empty build folder (15 cores; 47 GB): SIGNOFF PASS; 28 views read back,0.0220,0,0.0029,,0,,134292,release_1_0_1.rst
function-4,2026-12-25,f464d98,function checks of 2ccafbb (bench; coverage; mutants 27 of 30 and 18 of 20 with the second bench in every run),,,,,,,,release_1_0_1.rst
checker-faults-1,2026-12-25,f464d98,make check_checkers on 2ccafbb (each bound checker fails on its injected fault),,,,,,,,release_1_0_1.rst
release-2,2026-12-25,f464d98,signoff run --release from 2ccafbb on eco-3's 6_final: SIGNOFF FAIL on mutants only (own testbench 25 of 30),0.0220,0,0.0029,0,0,18289,134292,release_1_0_1.rst
handoff-4,2026-12-25,f464d98,make handoff from 2ccafbb on eco-3's 6_final and signoff-4 after release-2 (32 views with the scan enable's timing; each read back),,,,,,18289,134292,release_1_0_1.rst
synth-n24,2026-12-25,1104ca2,synthesis at N_MULT 24 (trial; 16924 flip-flops and 82 clock gates; area before the scan swap),,,,,,14053,111190,trial_sizes.rst
synth-n40,2026-12-25,1104ca2,synthesis at N_MULT 40 (trial; 19760 flip-flops and 100 clock gates; area before the scan swap),,,,,,17353,138755,trial_sizes.rst
synth-n48,2026-12-25,1104ca2,synthesis at N_MULT 48 (trial; 21253 flip-flops and 109 clock gates; area before the scan swap),,,,,,18919,151277,trial_sizes.rst
place-n24,2026-12-25,1104ca2,detailed placement (3_place) at N_MULT 24 on its scaled outline 251.100 x 167.400 um (trial; taps apart),0.0021,0,,not routed,not routed,15340,109750,trial_sizes.rst
place-n24,2026-12-25,1104ca2,clock tree and repair (4_cts) at N_MULT 24 (trial; hold at FF; taps apart),0.0155,0,0.0098,not routed,not routed,16443,119466,trial_sizes.rst
place-n48,2026-12-25,1104ca2,detailed placement (3_place) at N_MULT 48 on its scaled outline 279.828 x 186.570 um (trial; taps apart),-0.0549,-2.6374,,not routed,not routed,20555,149117,trial_sizes.rst
place-n48,2026-12-25,1104ca2,clock tree and repair (4_cts) at N_MULT 48 (trial; hold at FF; taps apart),0.0101,0,0.0097,not routed,not routed,21856,160193,trial_sizes.rst
synth-32,2026-12-25,1104ca2,synthesis of the parameterized RTL at N_MULT 32 with the released settings: 1_2_yosys.v and 1_synth.odb byte-identical to route-6's,,,,,,15705,125360,release_1_1.rst
equiv-1,2026-12-25,1104ca2,make equiv_release: RTL at 32 against f464d98's (EQUIV PASS; 18252 register bits paired; 43478 of 43478 points; 47 s),,,,,,,,release_1_1.rst
equiv-fault-1,2026-12-25,1104ca2,scripts/equiv_release.py --fault: one bit of the quantizer's scale table changed (EQUIV FAIL; 1 point unproven),,,,,,,,release_1_1.rst
sizes-1,2026-12-25,1104ca2,make bench_sizes: testbench at N_MULT 24 40 48 (12 of 12 runs pass; 2277 and 2048 cycles a CU; the run held to other figures fails as expected),,,,,,,,release_1_1.rst
signoff-5,2026-12-25,1104ca2,make -k signoff from 744c2ef on eco-3's 6_final (database standing): SIGNOFF PASS; every figure of signoff-4,0.0220,0,0.0029,0,0,18289,134292,release_1_1.rst
power-quarter-5,2026-12-25,1104ca2,power at TT on eco-3's 6_final (test=quarter; ratio 0.328),,,,,,18289,134292,release_1_1.rst
power-idle-5,2026-12-25,1104ca2,power at TT on eco-3's 6_final (test=idle; ratio 0.099),,,,,,18289,134292,release_1_1.rst
release-3,2026-12-25,1104ca2,signoff run --release from d701104 on eco-3's 6_final: SIGNOFF FAIL on mutants only (own testbench 25 of 30),0.0220,0,0.0029,0,0,18289,134292,release_1_1.rst
handoff-5,2026-12-25,1104ca2,make handoff on eco-3's 6_final and signoff-5 after release-3 (32 views; each read back; equal to handoff-4),,,,,,18289,134292,release_1_1.rst
xform-unit-1,2026-12-25,1104ca2,sh tb/unit/run_xform.sh 24 32 40 48 after the unit testbench's unconnected rb_rd_next was fixed (every run passes on Verilator and Icarus; each corrupt run fails),,,,,,,,release_1_1.rst
checker-faults-2,2026-12-25,1104ca2,make check_checkers on e0cffec (each bound checker fails on its injected fault; CHECKER FAULTS PASS),,,,,,,,release_1_1.rst
wtm-loads-1,2026-12-25,1104ca2,flow/handoff/latest_only.tcl at SS with and without the constraints' output loads (dec_split[0] rise at 10 fF: 516.1 and 487.7 ps),,,,,,18289,134292,release_1_1_1.rst
model-check-0,2026-12-25,1104ca2,first check of the new SS models against the block in both modes with the midpoint bound alone (17 setup misses of up to 0.028 ps in each mode),,,,,,18289,134292,release_1_1_1.rst
driver-probe-1,2026-12-25,1104ca2,inputs of the block and of the SS model behind a BUFx4 (hold with the whole net in the early view: up to 1.16 ps short; with none: 1.5 to 16.1 ps over),,,,,,18289,134292,release_1_1_1.rst
handoff-6,2026-12-25,1104ca2,make handoff on eco-3's 6_final and signoff-5 with early and late timing models for func and shift at SS TT FF (47 views; each read back; every model bounds the block at all 80064 arcs; closest 0.106 ps),,,,,,18289,134292,release_1_1_1.rst
model-check-fault-1,2026-12-25,1104ca2,make model_check_fault after handoff-6 (release 1.1's model as the early view at SS: 5836 misses; the check fails as it must),,,,,,18289,134292,release_1_1_1.rst
handoff-7,2026-12-25,1104ca2,make handoff from fb943ff (scan_en listed among the ports without an arc; every figure of handoff-6: 47 views; 80064 arcs bounded; closest 0.106 ps),,,,,,18289,134292,release_1_1_1.rst
model-check-fault-2,2026-12-25,1104ca2,make model_check_fault after handoff-7 (5836 misses; the check fails as it must),,,,,,18289,134292,release_1_1_1.rst
breakdown-1,2026-12-25,1104ca2,power and area by class; hold buffers by cause; clock tree by level; from signoff-5's instance power of eco-3's 6_final at full; quarter and idle load,,,0.0029,,,18289,134292,power_breakdown.rst
base-1.2-grt,2026-12-25,1104ca2,make BLOCK=1.2 grt with release 1.1.1's settings (synthesis byte-identical to synth-32; floorplan; placement and tree byte-identical to route-6's; global route with the same instances; locations and connections),0.0105,,0.0100,0,not routed,18289,134292,release_1_2_trials.rst
trial-baseline,2026-12-25,1104ca2,trial from 3_place at 4 threads with release 1.1.1's settings (tree byte-identical to route-6's; 38.44 mW full; 3.95 mW idle),0.0110,,0.0100,,not routed,18221,133534,release_1_2_trials.rst
trial-baseline-place,2026-12-25,1104ca2,trial from placement to global route at 4 threads with release 1.1.1's settings (38.49 / 12.74 / 3.95 mW at full / quarter / idle load; 6583 hold buffers),0.0105,,0.0100,0,not routed,18289,134292,release_1_2_trials.rst
trial-dummy,2026-12-25,1104ca2,tree without dummy loads (37.64 mW full; 5872 hold buffers),0.0109,,0.0100,,not routed,18063,131864,release_1_2_trials.rst
trial-buf6,2026-12-25,1104ca2,gate trees of BUFx6f (34.96 mW full; 6130 hold buffers),0.0101,,0.0100,,not routed,18033,133644,release_1_2_trials.rst
trial-buf4,2026-12-25,1104ca2,gate trees of BUFx4f (34.20 mW full; skew 58.1 ps; 6855 hold buffers; not kept),0.0103,,0.0100,,not routed,18035,134370,release_1_2_trials.rst
trial-trunk,2026-12-25,1104ca2,trunk buffers one size down (38.15 mW full; insertion 313.7 ps),0.0101,,0.0100,,not routed,18200,133351,release_1_2_trials.rst
trial-scan-order,2026-12-25,1104ca2,chains ordered by gate copy (37.80 mW full; 2364 hold buffers; hops between copies 11451 to 2125),0.0102,,0.0100,,not routed,17932,129729,release_1_2_trials.rst
trial-hold-cells,2026-12-25,1104ca2,hold cells for the repairs (38.36 mW full; 4948 HB4xp67 in place of 6019 BUFx2),,,0.0100,,not routed,18287,,release_1_2_trials.rst
trial-combined,2026-12-25,1104ca2,no dummy loads; hold cells; chains by gate copy (36.98 mW full; 1639 hold cells at the tree and 91 at global route),0.0101,,0.0100,0,not routed,17775,127485,release_1_2_trials.rst
trial-clock-power,2026-12-25,1104ca2,every lever but BUFx4f from placement to global route (33.10 mW full; clock network 7.78 mW; 1709 hold buffers),0.0100,,0.0100,0,not routed,17584,127599,release_1_2_trials.rst
trial-recover,2026-12-25,1104ca2,trial-clock-power with repair_timing -recover_power 100 after global route (33.13 mW; setup 5.02 ps; not kept),0.0050,,0.0100,0,not routed,17556,127599,release_1_2_trials.rst
block-1.2-grt,2026-12-25,1104ca2,make BLOCK=1.2 grt with flow/config_1_2.mk at 8 threads (instances; locations and connections equal to trial-clock-power's at the tree and global route; 33.10 / 10.75 / 3.11 mW at full / quarter / idle load; clock network 7.78 / 2.52 mW at full / idle),0.0100,,0.0100,0,not routed,17584,127599,release_1_2_trials.rst
block-files-1,2026-12-25,1104ca2,scripts/check_block_files.sh 1.2 check_synth check_outline check_floorplan early (PASS; none of release 1.1.1's build files); fails on WORK=build/flow as it must,,,,,,,,release_1_2_trials.rst
scan-1.2-grt,2026-12-25,1104ca2,scripts/scan_shift.py on the netlist of block-1.2-grt's 5_1_grt.odb (SCAN SHIFT PASS: 18269 flip-flops on 8 chains; 0 mismatches),,,,,,17584,127599,release_1_2_trials.rst
route-7,2026-12-25,1104ca2,make BLOCK=1.2 eco: detailed route (5_2) and fill of block-1.2-grt at 8 threads (7 iterations; 0 violations; 1 h 49 min; 41.2 GB),,,,0,0 (router),17584,127599,release_1_2.rst
eco-4,2026-12-25,1104ca2,ECO stage with flow/eco.tcl on route-7 (stopped in the placement check: 73 port buffers added in front of HB4xp67 hold cells and held off the site grid),,,,,not routed,,,release_1_2.rst
probe-electrical-1,2026-12-25,1104ca2,signoff run --only electrical on route-7's 6_final (base): port buffers pass with the HB4xp67 hold cells behind 73 inputs,,,,,,17584,127599,release_1_2.rst
eco-5,2026-12-25,1104ca2,ECO stage with flow/eco_1_2.tcl (two hold buffers at SRAM data inputs; router over the whole block held 1330 M1/M2 spacing markers through two passes at 43.8 GB; stopped),,,,,not routed,,,release_1_2.rst
probe-slack-1,2026-12-25,1104ca2,signoff run --only slack on route-7's 6_final (base): hold at FF -1.649 and -0.378 ps at two SRAM data inputs; setup +28.9 ps,0.0289,,-0.0016,,,17584,127599,release_1_2.rst
eco-6,2026-12-25,1104ca2,ECO stage with flow/eco_1_2.tcl of commit 88541ee: two BUFx2 swapped for HB2xp67 in place; no net changed; router not started,0.0289,0,0.0018,0,0,17584,127599,release_1_2.rst
swap-check-1,2026-12-25,1104ca2,scripts/hold_swap_landings.tcl on place8131; place8119 (swapped) and place8125 (kept: output via off the shared pin shapes),,,,,,,,release_1_2.rst
signoff-6,2026-12-25,1104ca2,make BLOCK=1.2 -k signoff RECORD=--record from 88541ee on eco-6's 6_final (eco; both modes; SS TT FF): SIGNOFF PASS (28 passed); own checks pass (insertion 275.1 ps; skew 45.0 ps; SLVT 2.25%); 32.62 mW cells at full load,0.0289,0,0.0018,0,0,17584,127599,release_1_2.rst
power-quarter-6,2026-12-25,1104ca2,power at TT on eco-6's 6_final (test=quarter; 10.50 mW cells; ratio 0.322),,,,,,17584,127599,release_1_2.rst
power-idle-6,2026-12-25,1104ca2,power at TT on eco-6's 6_final (test=idle; 2.93 mW cells; ratio 0.090),,,,,,17584,127599,release_1_2.rst
block-files-2,2026-12-25,1104ca2,scripts/check_block_files.sh 1.2 -k signoff RECORD=--record (the run signoff-6 with its power runs and own checks): PASS; 4313 paths of its own folders and none of release 1.1.1's,,,,,,17584,127599,release_1_2.rst
breakdown-2,2026-12-25,1104ca2,power and area by class from signoff-6's instance power at full; quarter and idle load (clock network 7.46 / 3.65 / 2.35 mW; hold buffers 1709),,,0.0018,,,17584,127599,release_1_2.rst
model-check-miss-1,2026-12-25,1104ca2,make BLOCK=1.2 handoff before the early-view capacitance fix: 47 views written; model check FAIL (498 / 225 / 9 hold misses behind the driver at SS / TT / FF; up to 0.36 ps; 42 inputs behind HB4xp67),,,,,,17584,127599,release_1_2.rst
handoff-8,2026-12-25,1104ca2,make BLOCK=1.2 handoff on eco-6's 6_final and signoff-6 with the early views' input capacitance at the low end of each pin's range (47 views; each read back; every model bounds the block at all 80064 arcs; closest 0.163 ps),,,,,,17584,127599,release_1_2.rst
model-check-fault-3,2026-12-25,1104ca2,make BLOCK=1.2 model_check_fault after handoff-8 (PASS: the check fails with 5934 misses on a latest-only model as the early view),,,,,,17584,127599,release_1_2.rst
router-trial-1,2026-12-25,1104ca2,eco-5's two hold buffers again on route-7's 6_final with flow/eco_1_2.tcl (swap off) and the router stopped after two passes: every net has guides (128226); pin access; guides and track assignment of the whole block; 1330 markers (275 M1; 1054 M2; 1 M3) of which 1329 on TAPER stretches of clock nets; 43.6 GB; 1 h 05 min; only the 4 changed nets rewired,,,,,1330 (router),,,release_1_3.rst
sram-reset-miss-1,2026-12-25,1104ca2,eco/tests.patch on release 1.2's RTL: four-state check FAIL (239 SRAM clock edges in the core reset; all nine SRAMs at power-up edge 3; u_ls0-3 and u_drs to the end of each reset; u_rb0 at edge 3 of a mid-traffic reset); second testbench FAIL in 13 of 13 runs by the SRAM check alone,,,,,,,,release_1_3.rst
sram-reset-miss-2,2026-12-25,1104ca2,eco/tests.patch on route-7's final netlist after eco-6: four-state check (netlist mode) FAIL with 243 SRAM clock edges in the core reset; second testbench on the netlist FAIL in 3 of 3 runs (two also fail the u_drs checker: not diagnosed),,,,,,,,release_1_3.rst
equiv-eco-1,2026-12-25,1104ca2+eco,scripts/equiv_eco.py: the copy's RTL equal to release 1.2's with the core reset held released (43486 of 43486 points; 18250 register bits paired); --no-hold FAIL at exactly the nine SRAM clock-gate enables (9 of 43487 unproven),,,,,,,,release_1_3.rst
guard-random-1,2026-12-26,1104ca2+eco,second testbench from random starts (+verilator+rand+reset+2; seeds 1-10; four tests) on the copy: 40 of 40 pass with the three-edge guard; release 1.2's RTL fires a_group_b (seeds 1 2 4) and a_strip_pass (seed 6); the first guard still fired at seed 4,,,,,,,,release_1_3.rst
guard-fault-1,2026-12-26,1104ca2+eco,deliberate fault tb/faults/rowload_ready_kept.diff on the copy: a_strip_free fires after reset at 1136.5 ns (four-state check) and 360 ns (second testbench),,,,,,,,release_1_3.rst
sizes-2,2026-12-26,1104ca2+eco,tb/sizes.sh on the copy: BENCH SIZES PASS (12 of 12 runs; 2277 cycles a CU at 24 and 2048 at 40 and 48; latency 2599 / 2519 / 2519 as printed); main bench 16 of 16 (2048 cycles; latency 2519),,,,,,,,release_1_3.rst
signoff-8,2026-12-26,1104ca2,make BLOCK=1.2 signoff_run: release 1.2's configuration on its own database (eco-6's 6_final) again: SIGNOFF PASS (29 passed); figures as signoff-6 (setup +28.9 ps; hold +1.8 ps; 56.71 mW),0.0289,0,0.0018,0,0,17584,127599,release_1_3.rst
eco-7,2026-12-25,1104ca2+eco,make eco_1_3 first version: nine AND gates in place of nine decap fill cells on eco-6's 6_final; only the 24 changed nets routed with every other net held as special wiring in a session from DEF (66/6/2/0 markers; 3.6 min); the first attempts from the database crashed in the router's write-back of access points or lost the held nets' wiring,,,,,0 (router),17585,127608,release_1_3.rst
signoff-7,2026-12-26,1104ca2+eco,make -k signoff on eco-7 (signoff/rqt_lane_1_3.toml): SIGNOFF FAIL on routing (one spot: a new via 50 nm from a held via's M4 enclosure; wide-metal spacing and end-of-line keep-out) and electrical (slew 366-378 ps at three gates' B inputs on one BUFx5 reset net; limit 320); 28 passed incl. frozen; goals; record; equiv; rtl; drc; gatesim,0.0289,0,0.0010,0,5 (routing),17585,127608,release_1_3.rst
eco-route-trial-1,2026-12-26,1104ca2+eco,eco_route.tcl holding only the clock nets as special and the rest as routed regular nets: router over the whole block again (30 GB at a tenth of the first pass); stopped by the memory limit,,,,,not routed,,,release_1_3.rst
eco-route-trial-2,2026-12-26,1104ca2+eco,eco_route.tcl with 72 nm spacing on every layer for the changed nets: 1688 / 978 / 974 markers in three passes (M2 and M3 among the pins); stopped,,,,,not routed,,,release_1_3.rst
eco-8,2026-12-26,1104ca2+eco,make eco_1_3: nine AND gates and four reset buffers in place of 13 decap fill cells on eco-6's 6_final; 29 changed nets routed from DEF with every other net held (72 nm spacing from M4 up; 193/32/11/1/1/0 markers; 9 min 53 s with pin access; 16.2 GB); 128208 nets' wiring given back; stage 19 min,,,,,0 (router),17585,127612,release_1_3.rst
signoff-9,2026-12-26,1104ca2+eco,make -k signoff (signoff/rqt_lane_1_3.toml) on eco-8: SIGNOFF FAIL on routing only (3 Lef58EolKeepOut markers on M2 at one spot: net9083 against held _006364_); 29 passed incl. frozen; goals; record; equiv; rtl; gatesim; drc; lvs; electrical; 56.71 mW; own checks: insertion 275.1 ps; skew 45.0 ps; SLVT 2.25%,0.0289,0,0.0016,0,3 (routing),17585,127612,release_1_3.rst
power-quarter-9,2026-12-26,1104ca2+eco,power at TT on eco-8's 6_final (test=quarter; 10.50 mW cells; ratio 0.322),,,,,,17585,127612,release_1_3.rst
power-idle-9,2026-12-26,1104ca2+eco,power at TT on eco-8's 6_final (test=idle; 2.93 mW cells; ratio 0.090),,,,,,17585,127612,release_1_3.rst
handoff-9,2026-12-26,1104ca2+eco,make handoff on eco-8's 6_final and signoff-9 (47 views; each read back; every model bounds the block at all 80064 arcs; closest 0.163 ps),,,,,,17585,127612,release_1_3.rst
model-check-fault-4,2026-12-26,1104ca2+eco,make model_check_fault after handoff-9 (PASS: the check fails with 5934 misses on a latest-only model as the early view),,,,,,17585,127612,release_1_3.rst
release-4,2026-12-26,1104ca2+eco,signoff run --release with signoff/rqt_lane_1_3.toml on eco-8's 6_final: SIGNOFF FAIL on mutants (own testbench 25 of 30; as listed) and routing (the spot of signoff-9); 28 passed,0.0289,0,0.0016,0,3 (routing),17585,127612,release_1_3.rst
routing-pending-1,2026-12-26,1104ca2,signoff run --only routing with signoff/rqt_lane.toml on eco-6's 6_final after release 1.3's pending row was added: PASS (6 of 6); the row binds only release 1.3's configuration,,,,,0,17584,127599,release_1_3.rst
eco-route-check-1,2026-12-26,1104ca2+eco,flow/eco_check.tcl on eco-8's routed database (router's rule engine over each changed net's wiring and 1 um around it; every net regular; 1.9 um cells; 8 threads): 3 markers with a changed net (Lef58EolKeepOut on M2; net9083 against _006364_; the spot of signoff-9); 149 others among held nets only; 3 min 32 s; 7.8 GB; over the whole block at once: stopped at 49 GB,,,,,3 (with a changed net),17585,127612,release_1_3.rst
xstate-models-1,2026-12-26,1104ca2+eco,four-state cell models read their clock 1 ps after time 0: new self-test case (a clock low from the start; with and without a gate) FAIL on the old models (2 errors) and PASS on the new; netlist four-state check on eco-8's final netlist PASS (0 SRAM clock edges in the core reset; summary lines as the RTL run's but for the power-up reset with cfg_rst_n); 585 s,,,,,,17585,127612,release_1_3.rst
eco-9,2026-12-26,1104ca2+eco,make eco_1_3 with flow/eco_check.tcl after each route: round 1 as eco-8 (3 markers with a changed net); round 2 with the three spots as M2 obstructions: 0 markers (net9083's via at B moved 72 nm up the pin); same 13 cells and 29 nets and the same netlist as eco-8; stage 34 min; 16.7 GB,,,,,0,17585,127612,release_1_3.rst
signoff-10,2026-12-26,1104ca2+eco,make -k signoff (signoff/rqt_lane_1_3.toml; pending empty) on eco-9: SIGNOFF PASS (30 passed; antenna; rebuilt; levels; faults not applicable); routing 0 violations; frozen 0 changes; goals 13/0/0/0/29; record within 2% of signoff-6; 56.71 mW; 28 min; 20.2 GB; own checks all pass (insertion 275.1 ps; skew 45.0 ps; SLVT 2.25%; scan 8 chains; four-state RTL and netlist),0.0289,0,0.0016,0,0,17585,127612,release_1_3.rst
power-quarter-10,2026-12-26,1104ca2+eco,power at TT on eco-9's 6_final (test=quarter; 10.50 mW cells; ratio 0.322),,,,,,17585,127612,release_1_3.rst
power-idle-10,2026-12-26,1104ca2+eco,power at TT on eco-9's 6_final (test=idle; 2.93 mW cells; ratio 0.090),,,,,,17585,127612,release_1_3.rst
handoff-10,2026-12-26,1104ca2+eco,make handoff on eco-9's 6_final and signoff-10 (47 views; each read back; every model bounds the block at all 80064 arcs; closest 0.163 ps; scan_en 38.1 ps after the last shift edge at FF and 616.9 ps before capture at SS; 18 min on eight sessions beside release-5),,,,,,17585,127612,release_1_3.rst
model-check-fault-5,2026-12-26,1104ca2+eco,make model_check_fault after handoff-10 (PASS: the check fails with 5934 misses on a latest-only model as the early view),,,,,,17585,127612,release_1_3.rst
release-5,2026-12-26,1104ca2+eco,signoff run --release with signoff/rqt_lane_1_3.toml on eco-9's 6_final: SIGNOFF FAIL on mutants only (own testbench 25 of 30; as listed); 29 passed incl. routing; goals; record; 41.5 min beside handoff-10,0.0289,0,0.0016,0,0,17585,127612,release_1_3.rst
probe-drs-1,2026-12-26,1104ca2+eco,second testbench (tb/probes.sh of the copy) on eco-9's final netlist with Verilator and the project's cell models: 7 of 13 runs FAIL (u_drs lacks TU 84 in all seven; wrong decisions or levels at the ports in holds; late_start; extremes; registers); u_drs pins match the RTL at every entry-84 write but the data differs (D 111602 against 111522 at cycle 4452 of +test=full); the same CU passes when sent to an idle lane; sign-off's gatesim passes the same tests on the same netlist (signoff-10); first upstream difference not found,,,,,,17585,127612,release_1_3.rst
synth-base-1,2026-12-26,1104ca2,synthesis of release 1.2's sources (build/base-1.2: the repository with eco/ taken back) in a scratch folder: 1_2_yosys.v equals synth-32 byte for byte after scripts/src_paths.py; 1_synth.odb equals release 1.2's and 1.1.1's,,,,,,,125369,release_1_4.rst
signoff-11,2026-12-26,1104ca2+eco,make -k signoff (BLOCK=1.3) with release 1.3's sources in the mainline: release 1.2's synthesis rebuilt from the copy (same netlist and database; no later stage ran); SIGNOFF PASS; 30 passed; nothing pending; power runs and every own check pass (275.1/45.0 ps; 0.322/0.090),0.0289,0,0.0016,0,0,17585,127612,release_1_4.rst
equiv-eco-2,2026-12-26,1104ca2+eco,make equiv_eco with release 1.3's RTL in the mainline against the copy: 43486 of 43486 points; without the hold 9 of 43487 unproven (the SRAM clock-gate enables),,,,,,,,release_1_4.rst
gap-1,2026-12-26,1104ca2+eco,flow/gap/gap.py on eco-9 with signoff-10's SS parasitics at 875 ps: 1473 of 37616 endpoints fail; by kind in the record (+28.9 ps at 1000 ps as sign-off),-0.0961,-61.4088,,,,17585,127612,release_1_4.rst
grade-abc-speed-1,2026-12-26,1104ca2+eco,grade trial: ABC delay script; -492 ps at the floorplan repair (wire load; ideal clocks) where the area script meets; stopped at the floorplan,-0.4923,-398.898,,,,,,release_1_4.rst
grade-1,2026-12-26,1104ca2+eco,grade block (release 1.2 settings; 875 ps constraints) to global route: +7.2 ps at GRT estimate; no overflow; SLVT 3.4%; 52.0% at the floorplan; 51 min on 4 threads,0.0072,0,0.0100,0,,17940,,release_1_4.rst
probe-drs-2,2026-12-26,1104ca2+eco,flip-flop and gate-latch dumps of +test=full on eco-9's netlist and on the RTL (Verilator): first data difference u_jobs.cf_data0 at cycle 4252 after four gates latched a cycle late at edge 4244; a falling clk edge at 4243.000 ns wakes no process and the four-state gate latch runs as a triggered process; the RTL with that gate model fails the same 7 runs; with the plain latch under Verilator the netlist passes 13 of 13 at 1.0 ns and an injected u_drs fault still fails,,,,,,17585,127612,release_1_4.rst
power-limit-fault-1,2026-12-26,1104ca2+eco,scripts/check_power_ratio.py --full-limit-mw 30 on signoff-11's three power reports: FAIL full_cells (32.62 mW against 30); with 39.1 it passes,,,,,,17585,127612,release_1_4.rst
probes-netlist-1,2026-12-26,1104ca2+eco,make BLOCK=1.3 check_probes_netlist: the second testbench on eco-9's final netlist at 1.0 ns with the corrected gate model: SECOND BENCH PASS 13 runs (built in 1239 s; 31.5 min),,,,,,17585,127612,release_1_4.rst
route-8,2026-12-26,1104ca2+eco,grade detailed route (8 threads): 0 markers after 8 passes; 1 h 50 min; 41.4 GB; final stage +7.86 ps setup,0.0079,0,,0,0,17940,,release_1_4.rst
eco-10,2026-12-26,1104ca2+eco,grade ECO stage on route-8: hold -2.09 ps at load; +2.17 after the repair; nothing changed,0.0079,0,0.0022,,,,,release_1_4.rst
eco-11,2026-12-26,1104ca2+eco,grade ECO stage with the macro-pin hold step (after the repairs; 1 ps): nothing changed,0.0079,0,0.0022,,,,,release_1_4.rst
signoff-12,2026-12-26,1104ca2+eco,grade sign-off on eco-11 (stopped): LVS open on _002235_ at _119677_/A; partial parasitics on that net; hold -23.2 ps at FF at u_out.u_ls2.u_macro/ce_in,,,-0.0232,,,,,release_1_4.rst
eco-12,2026-12-26,1104ca2+eco,grade ECO stage: _002235_ routed again on its guides (flow/eco_1_4_reroute.txt); 1 net; 1 round; 0 markers,,,,,,,,release_1_4.rst
signoff-13,2026-12-26,1104ca2+eco,grade sign-off on eco-12 (stopped): LVS and parasitics pass; hold -4.5 ps at FF at u_out.u_ls2.u_macro/ce_in (both modes),,,-0.0045,,,,,release_1_4.rst
eco-13,2026-12-26,1104ca2+eco,grade ECO stage: HB1xp67 before 43 macro pins within 10 ps of a hold miss; 84 nets routed in one round; its check counted 0 markers (escaped names not matched),0.0079,0,0.0078,,,17790,129938,release_1_4.rst
signoff-14,2026-12-26,1104ca2+eco,make signoff (BLOCK=1.4) on eco-13: SIGNOFF FAIL; 27 passed; routing: 1 Corner_Spacing marker on M2 (_060879_ and u_merge.drs_wdata[17]); setup +7.9 ps SS; hold +7.8 ps FF; 64.66 mW (cells 37.26); IR 1.27%; power runs and every own check pass (274.9/42.7 ps; ratios 0.320/0.087; SLVT 3.44%),0.0079,0,0.0078,0,0,17790,129938,release_1_4.rst
probes-netlist-2,2026-12-26,1104ca2+eco,tb/probes.sh on eco-13's final netlist at 0.875 ns: SECOND BENCH PASS 13 runs (built in 1443 s),,,,,,17790,129938,release_1_4.rst
eco-check-fix-1,2026-12-26,1104ca2+eco,flow/eco_check.tcl with the sources split on spaces; alone on eco-13's 6_1_fill.odb and its 84 changed nets: 1 marker counted (Corner Spacing on M2; _060879_ and u_merge.drs_wdata[17]; sign-off's spot) and one spot blocked,,,,,,17790,129938,release_1_4.rst
signoff-15,2026-12-26,1104ca2+eco,signoff/rqt_lane_1143_1000.toml (1.0 GHz limits and constraints) on eco-13: SIGNOFF FAIL; 27 passed; routing: the same Corner_Spacing marker on M2; setup +132.9 ps SS; hold +7.8 ps FF; 56.77 mW (cells 32.68); IR 1.12%,0.1329,0,0.0078,0,0,17790,129938,release_1_4.rst
eco-14,2026-12-26,1104ca2+eco,make BLOCK=1.4 eco with the corrected routing check on route-8: the cells of eco-13 (43 HB1xp67 at macro pins); 84 nets routed; round 1 counted 1 marker (the Corner_Spacing spot of signoff-14) and round 2 none; 41 min on 8 threads,0.0079,0,0.0078,,0,17790,129938,release_1_4.rst
signoff-16,2026-12-26,1104ca2+eco,make -k -j3 BLOCK=1.4 RECORD=--record signoff_run power_quarter power_idle on eco-14: SIGNOFF PASS; 28 passed; nothing pending; rows of rqt_lane_1143 written; setup +7.9 ps SS; hold +7.8 ps FF; 64.66 mW (cells 37.26); IR 1.27%; power-quarter-16 11.92 mW and power-idle-16 3.23 mW; own checks by command all pass (274.9/42.7 ps; ratios 0.320/0.087; SLVT 3.44%; scan; four-state RTL and netlist),0.0079,0,0.0078,0,0,17790,129938,release_1_4.rst
probes-netlist-3,2026-12-26,1104ca2+eco,tb/probes.sh on eco-14's final netlist at 0.875 ns: SECOND BENCH PASS 13 runs,,,,,,17790,129938,release_1_4.rst
signoff-17,2026-12-26,1104ca2+eco,make BLOCK=1.4 RECORD=--record signoff_1000 beside release 1.3's sign-off and power runs: main process killed by the kernel's out-of-memory killer after 13 min (12.4 GB resident); nothing judged; no rows written,,,,,,,,release_1_4.rst
eco-15,2026-12-26,1104ca2+eco,make BLOCK=1.3 eco_1_3 with the corrected routing check (release 1.3's ECO again on release 1.2's database): 29 nets; round 1 counted 3 markers and round 2 none (as eco-9),,,,,,17585,127612,release_1_4.rst
signoff-18,2026-12-26,1104ca2+eco,make -k BLOCK=1.4 RECORD=--record signoff_1000 on eco-14 (1.0 GHz limits and constraints): SIGNOFF PASS; 28 passed; rows of rqt_lane_1143_1000 written; setup +132.9 ps SS; hold +7.8 ps FF; 56.77 mW (cells 32.68); IR 1.12%,0.1329,0,0.0078,0,0,17790,129938,release_1_4.rst
signoff-19,2026-12-26,1104ca2+eco,make -k -j3 BLOCK=1.3 signoff_run power_quarter power_idle then make -k BLOCK=1.3 own_checks on eco-15: SIGNOFF PASS; 30 passed incl. frozen goals record; setup +28.9 ps SS; hold +1.6 ps FF; 56.71 mW; every own check passes (275.1/45.0 ps; ratios 0.322/0.090; SLVT 2.25%; second testbench 13 of 13 at 1.0 ns),0.0289,0,0.0016,0,0,17585,127612,release_1_4.rst
release-6,2026-12-26,1104ca2+eco,signoff run --release with signoff/rqt_lane_1143.toml on eco-14: SIGNOFF FAIL on mutants only (own testbench 25 of 30; the draw and survivors of release-5; as listed); 28 passed incl. routing goals record; 30 min,0.0079,0,0.0078,0,0,17790,129938,release_1_4.rst
handoff-11,2026-12-26,1104ca2+eco,make BLOCK=1.4 HANDOFF_JOBS=4 handoff on eco-14 and signoff-16: 47 views read back; model check FAIL in every mode and corner: 48 late clock-to-output arcs of cfg_rdata[6] (and cfg_rdata[1] at FF) at 7.3 fF by up to 0.118 ps (OpenSTA's arc flat to 7 fF then 2.5 ps lower at 8 fF); 30 min,,,,,,17790,129938,release_1_4.rst
handoff-12,2026-12-26,1104ca2+eco,make BLOCK=1.4 handoff with clock-to-output tables held monotone in the load: 47 views; each read back; every model bounds the block at all 80064 arcs; closest 0.045 ps (hold of cfg_wdata[8] at TT); scan_en 22.8 ps after the last shift edge at FF and 673.6 ps before capture at SS; 15 min on eight sessions,,,,,,17790,129938,release_1_4.rst
model-check-fault-6,2026-12-26,1104ca2+eco,make BLOCK=1.4 model_check_fault after handoff-12 (PASS: the check fails with 5933 misses on a latest-only model as the early view),,,,,,17790,129938,release_1_4.rst
synth-141-1,2026-12-26,09751fd,release 1.4.1 RTL synthesized with the grade's settings (build/eco-1.4.1/synth): the 16 revision tie cells kept with their RTL names; 4 min,,,,,,,,release_1_5.rst
equiv-141-1,2026-12-26,09751fd,make equiv_1_4_1: release 1.4.1's RTL equal to release 1.4's (43496 of 43496 points; every register paired); fault run with version 0x03 fails at u_seq.u_regs.read_value[1] alone,,,,,,,,release_1_5.rst
synth-base-2,2026-12-26,09751fd,release 1.4's copy (build/base-1.4) synthesized in a scratch folder: 1_2_yosys.v and 1_synth.odb equal release 1.4's byte for byte,,,,,,,,release_1_5.rst
equiv-eco-3,2026-12-26,09751fd,make equiv_eco with release 1.3's RTL from its copy: 43486 of 43486 points with the core reset held; 9 SRAM clock-gate enables unproven without the hold,,,,,,,,release_1_5.rst
open-nets-1,2026-12-26,09751fd,flow/open_nets.py on route-8 (base/6_final.odb): 0 of 130520 nets open; 30 s; 0.6 GB,,,,,,,,release_1_5.rst
open-nets-2,2026-12-26,09751fd,flow/open_nets.py on eco-14: 0 of 130563 nets open; 26 s,,,,,,,,release_1_5.rst
open-nets-3,2026-12-26,09751fd,eco-11's script (commit 9b74f0b) replayed on route-8 then flow/open_nets.py --fail: _002235_ open in 5 pieces (its wiring taken by the incremental global route); FAIL as it must,,,,,,,,release_1_5.rst
open-nets-4,2026-12-26,09751fd,flow/open_nets_fault.py on eco-14 with the longest segment of net11784 cut: that net alone found open (PASS),,,,,,,,release_1_5.rst
macro-hold-1,2026-12-26,09751fd,scripts/macro_hold.py on eco-14 with signoff-16's parasitics: flow and sign-off hold slack equal at all 608 SRAM input pins at SS and FF (0.000 ps); derived window 1 ps,,,,,,,,release_1_5.rst
eco-16a,2026-12-26,09751fd,release 1.4.1 ECO stage with cells kept from held M1 only (stopped): router left 6 M2 shorts and 1 M3 spacing at spare tie nets after 11 passes,,,,7,,,release_1_5.rst
eco-16b,2026-12-26,09751fd,release 1.4.1 ECO stage with held M2 over a cell at most a fifth (stopped); diagnostic route of its edit: 6 M2 shorts between spare tie nets and held nets after 6 passes,,,,6,,,release_1_5.rst
eco-17,2026-12-26,09751fd,release 1.4's ECO stage again with the open-net check (make BLOCK=1.4 eco): no open net in route-8; 84 nets; round 1 one marker; round 2 none; 6_1_fill.odb; 6_final.odb; DEF and netlist equal eco-14's byte for byte (SPEF date line only; GDS dates only),0.0079,0,0.0078,,0,17790,129938,release_1_5.rst
eco-18,2026-12-26,09751fd,release 1.3's ECO stage again with the open-net check (make BLOCK=1.3 eco_1_3): 29 nets; round 1 three markers; round 2 none; no open net; database equal eco-9's byte for byte (GDS dates only),,,,,0,,,release_1_5.rst
eco-16,2026-12-26,09751fd,release 1.4.1 ECO stage on eco-14: 46 spare clusters (598 cells); 16 revision cells; 13 ID gates; 627 cells added in fill (830 fill removed; 912 put back); 131 nets; round 1 eight markers; round 2 none; no open net; eco_keep: supply pins and dont_touch; 1 h 14 min,0.0079,0,0.0078,,0,17853,130565,release_1_5.rst
eco-19a,2026-12-26,09751fd,release 1.5 ECO trial on eco-16 with ~rst taken from the nearest reset-tree net: round 2 router short of that net against the spot blocked in round 1; stopped,,,,1,,,release_1_5.rst
eco-19,2026-12-26,09751fd,release 1.5 ECO trial on eco-16: spare_13_dff_0 as rst_last; spare_41 and spare_10 inverter and NAND2; ID bits 0 and 1 moved; 15 nets; no marker or open net; flow timer: rewired paths +261.6 ps setup SS and +68.6 ps hold FF or more; block +7.9/+7.8 ps,0.0079,,0.0078,,0,,,release_1_5.rst
signoff-20,2026-12-26,09751fd+eco,make BLOCK=1.4.1 RECORD=--record signoff_run on eco-16: SIGNOFF PASS; 29 passed incl. frozen (placement pins outline unchanged; 619 added; 131 nets) equiv gatesim routing drc lvs; setup +7.9 ps SS; hold +7.8 ps FF; 64.66 mW; IR 1.27%,0.0079,0,0.0078,0,0,17853,130565,release_1_5.rst
power-quarter-20,2026-12-26,09751fd+eco,quarter load on eco-16: 34.41 mW (cells 11.92); ratio 0.320,,,,,,,,release_1_5.rst
power-idle-20,2026-12-26,09751fd+eco,idle on eco-16: 24.08 mW (cells 3.23); ratio 0.087,,,,,,,,release_1_5.rst
signoff-21,2026-12-26,09751fd+eco,make BLOCK=1.4.1 RECORD=--record signoff_1000 on eco-16 (1.0 GHz limits and constraints): SIGNOFF PASS; 28 passed; setup +132.9 ps SS; hold +7.8 ps FF; 56.77 mW; IR 1.12%,0.1329,0,0.0078,0,0,17853,130565,release_1_5.rst
probes-netlist-4,2026-12-26,09751fd+eco,make BLOCK=1.4.1 check_probes_netlist: second testbench on eco-16's final netlist at 875 ps: 13 of 13 runs pass,,,,,,,,release_1_5.rst
own-checks-141,2026-12-26,09751fd+eco,own checks on eco-16: insertion 274.9 ps; skew 42.7 ps; SLVT 3.43%; outline; layers; ratios 0.320/0.087; cells 37.27 mW; four-state check on RTL and netlist; scan shift 8 chains (46 unused spares on none); spares 46 clusters within 24.98 um; all pass,,,,,,,,release_1_5.rst
spares-fault-1,2026-12-26,09751fd+eco,scripts/check_spares.py --drop-cluster 20 on eco-16: FAIL with 1900 cells beyond 30 um (as it must),,,,,,,,release_1_5.rst
scan-exempt-fault-1,2026-12-26,09751fd+eco,scripts/scan_shift.py on a copy of eco-16's netlist with the reset synchronizer's flip-flop taken off its chain: FAIL (1 flip-flop on no chain) with the 46 unused spares exempt,,,,,,,,release_1_5.rst
sram-release-miss-1,2026-12-26,09751fd,release 1.5's reset-window rule on release 1.4.1's RTL (copy): four-state check FAIL 15 (five stores x three cases); second testbench 13 of 13 runs fail on that rule alone,,,,,,,,release_1_5.rst
sram-release-miss-2,2026-12-26,09751fd,the same rule on release 1.4's final netlist at 875 ps: four-state check FAIL 15 (11 min); second testbench 13 of 13 fail on that rule alone (24 min; 5.9 GB),,,,,,,,release_1_5.rst
sram-release-pass-1,2026-12-26,09751fd,the same rule on release 1.5's RTL (copy): four-state check PASS; second testbench 13 of 13 pass,,,,,,,,release_1_5.rst
equiv-15-1,2026-12-26,09751fd,scripts/equiv_revision.py --store-reset on copies: release 1.5 RTL equal to release 1.4.1's with the core reset and rst_last held and the version bits cut: 43517 of 43517 points,,,,,,,,release_1_5.rst
equiv-15-2,2026-12-26,09751fd,the same without the hold: FAIL at exactly the five store clock-gate enables (5 of 43518 points); rst_last unpaired and accepted,,,,,,,,release_1_5.rst
handoff-13,2026-12-26,09751fd+eco,make BLOCK=1.4.1 handoff on eco-16: FAIL in the scan-enable timing at SS and FF: 46 test pins without a timed path (the unused spare flip-flops' SE; tied low),,,,,,,,release_1_5.rst
handoff-14,2026-12-26,09751fd+eco,make BLOCK=1.4.1 handoff with unused spares left out by OpenSTA's net of QN: FAIL again (OpenSTA returns a null net object; the 46 were still counted),,,,,,,,release_1_5.rst
signoff-22t,2026-12-26,11f90e8+eco,trial sign-off of release 1.5 (signoff/rqt_lane_1_5.toml from a copy; no lock) on eco-19: 26 pass incl. frozen base_layers and M8 M9 V7 V8; equiv; bench with the reset-window rule; FAIL electrical (slew 465 ps at SS at the spare NAND2 B pins on rst_last's net) and goals (2 cells added and 2 removed as sign-off counts the revision flip; 16 nets),0.0079,0,0.0078,0,0,17853,,release_1_5.rst
handoff-15,2026-12-26,09751fd+eco,make BLOCK=1.4.1 HANDOFF_JOBS=6 handoff on eco-16 and signoff-20: 48 views (spares view added); each read back; every model bounds the block in both modes at SS TT FF; scan_en at 18595 test pins with the 46 unused spares left out; 20 min,,,,,,17853,130565,release_1_5.rst
synth-15-1,2026-12-27,b5830f1,make eco_synth_1_5 from the repository (release 1.5's RTL) in build/eco-1.5/synth; 14 min,,,,,,,,release_1_5.rst
synth-141-2,2026-12-27,b5830f1,make BLOCK=1.4.1 eco_synth_1_4_1 from release 1.4.1's copy (base_copy_1_4_1): synthesis stamp unchanged; nothing ran; netlist and 1_synth.odb as released,,,,,,,,release_1_5.rst
eco-20,2026-12-27,b5830f1,make eco_1_5 on eco-16: eco-19's change with spare_13_buf_0 and _1 driving rst_last to each group; 19 nets rewired (18 routed; one tie net's wiring removed); no marker or open net after round 1; 19 min,0.0079,,0.0078,,0,,,release_1_5.rst
eco-timing-20,2026-12-27,b5830f1,make eco_1_5_timing on eco-20 (flow timer and extraction): rst_last slew at the NAND2 inputs 190.0 ps SS at most; store enables +269.0 ps setup SS and +88.2 ps hold FF or more; rst_last to its chain follower +26.0 ps hold FF,0.0079,,0.0078,,,,,release_1_5.rst
metal-only-1,2026-12-27,b5830f1,scripts/check_metal_only.py eco-16 against eco-20: 0 cells added removed resized moved; 19 nets rewired all the ECO's; supply wiring unchanged; masks M1-M7 and V1-V6 (PASS),,,,,,,,release_1_5.rst
metal-only-fault-1,2026-12-27,b5830f1,make check_metal_only_fault (eco-14 against eco-16): FAIL with 1192 cells added and 483 removed (as it must),,,,,,,,release_1_5.rst
signoff-23,2026-12-27,b5830f1,make BLOCK=1.3 signoff on this commit (eco-9 via eco-15; no stage of release 1.2 or its ECO ran): SIGNOFF PASS 30 checks; setup +28.9 ps; hold +1.6 ps; 56.71 mW; its power runs (ratios 0.322/0.090) and own checks all pass (insertion 275.1 ps; skew 45.0 ps; SLVT 2.25%; scan; four-state RTL and netlist; second testbench 13 of 13 on the netlist at 1.0 ns),0.0289,0,0.0016,0,0,17585,127612,release_1_5.rst
eco-copy-fault-1,2026-12-27,6ec4105,scripts/eco_copy.py --reverse with release 1.5's RTL patch listed twice: FAIL (eco/1_5.rtl.patch is found applied the other way); before the fix patch --batch applied such a hunk forward and passed,,,,,,,,release_1_5.rst
signoff-24,2026-12-27,6ec4105,make RECORD=--record signoff with signoff/rqt_lane_1_5.toml on eco-20: SIGNOFF OPEN: 28 passed incl. frozen (base_layers pins outline M8 M9 V7 V8) equiv bench gatesim; goals cells_added 2 and cells_removed 2 open under tool: rows (sign-off leaves out a cell with no signal connection); nets_rerouted 19; worst slew 261.9 ps SS; 64.66 mW; IR 1.27%; 32 min,0.0079,0,0.0078,0,0,17853,130565,release_1_5.rst
power-quarter-24,2026-12-27,6ec4105,signoff run --only power -D workload=test=quarter on eco-20: ratio 0.320 of full-load standard-cell power,,,,,,,,release_1_5.rst
power-idle-24,2026-12-27,6ec4105,signoff run --only power -D workload=test=idle on eco-20: ratio 0.087; standard cells 37.27 mW at full load,,,,,,,,release_1_5.rst
signoff-25,2026-12-27,6ec4105,make RECORD=--record signoff_1000 with signoff/rqt_lane_1_5_1000.toml on eco-20: SIGNOFF PASS 28 checks; setup +132.9 ps; 56.77 mW; IR 1.12%,0.1329,0,0.0078,0,0,17853,130565,release_1_5.rst
own-checks-15,2026-12-27,8cf9898,own checks of make signoff on eco-20: insertion 275.0 ps; skew 42.7 ps; SLVT 3.43%; outline; layers; ratios 0.320/0.087; cells 37.27 mW; scan shift 8 chains (rst_last on chain 4; 45 unused spares on none); four-state check with the reset rule on RTL and netlist; spares (7 used; unused tied); metal-only; all pass,,,,,,,,release_1_5.rst
probes-netlist-5,2026-12-27,8cf9898,make check_probes_netlist on eco-20 at 875 ps: second testbench 13 of 13 pass with the reset rule (each store judged 13/112/46 times after power-up/core reset/both; none clocked with ce_in high or unknown); 27 min build and 14 min run,,,,,,,,release_1_5.rst
handoff-16,2026-12-27,8cf9898,make HANDOFF_JOBS=6 handoff on eco-20 and signoff-24: 48 views; each read back; every model bounds the block in both modes at SS TT FF; scan_en at 18596 test pins (45 unused spares left out); spares view 98 used 500 unused; 20 min,,,,,,17853,130565,release_1_5.rst
release-7,2026-12-27,1b571c7,signoff run --release with signoff/rqt_lane_1_5.toml on eco-20: SIGNOFF FAIL on mutants (own testbench 25 of 30; the draw and survivors of release-6; as listed) and goals (cells_added/removed 2 as sign-off counts the revision flip; tool rows do not stand at a release); 28 passed incl. frozen coverage drc record; 35 min,0.0079,0,0.0078,0,0,17853,130565,release_1_5.rst

Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% derates; before the clock tree it uses ideal clocks. Hold is the
worse of the two corners once both are timed. Overflow is the global
router's final count of tracks over capacity.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, width 7
     - 1699504
     - synthesis
     - +0.03 (estimate)
     -
     -
     -
     -
     - 1,544,285
     - synth_window_width.rst
   * - first placement, width 7
     - 540e740
     - placement, early global route
     - +0.452
     - 0
     - -0.478
     - 19
     -
     - 1,654,928
     - place_channels.rst
   * - synthesis and placement, width 5
     - f683a21
     - placement
     - -0.276
     - not recorded
     - -0.453
     -
     -
     - 1,563,613
     - place_channels.rst
   * - placement after the two RTL timing fixes, width 5
     - 669dc20
     - placement, early global route
     - +0.085
     - 0
     - -0.454
     - 6
     -
     - 1,567,175
     - place_channels.rst
   * - clock tree, root buffer distance 200 um, width 7
     - 931b38f
     - clock tree
     - +0.14
     - not recorded
     - -0.04
     -
     -
     - not recorded
     - cts_sram_branch.rst
   * - clock tree, no root buffer distance, width 7
     - 931b38f
     - clock tree
     - +0.22
     - not recorded
     - +0.03
     -
     -
     - not recorded
     - cts_sram_branch.rst
   * - global route after the clock tree, width 7
     - 931b38f
     - global route
     - +0.616
     - 0
     - -0.111 (fast)
     - 1,753
     -
     - 1,687,836
     - route_channel_mouths.rst
   * - SRAM registers held in their channels, width 7
     - 2b83188
     - global route
     - +0.940
     - 0
     - -0.084 (fast)
     - 57
     -
     - 1,688,612
     - route_channel_mouths.rst
   * - global route, width 5
     - 2b83188
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 224
     -
     - not recorded
     - route_channel_mouths.rst
   * - Metal3 reserve 0.15, width 5
     - 2b83188
     - detailed route
     - +1.077
     - 0
     - +0.055 (fast)
     - 2
     - 0
     - 1,587,294
     - route_channel_mouths.rst
   * - platform reserve 0.05, final database, width 5
     - 8d1f02f
     - final, GDS
     - +0.778
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 1,599,879
     - route_channel_mouths.rst
   * - functional ECO, electrical repair on every net
     - 9b076bf
     - final, GDS (ECO)
     - +0.633
     - 0
     - +0.081 (fast)
     -
     - 0
     - 1,600,572
     - eco_edge_replication.rst
   * - functional ECO, edge replication
     - 7883ea0
     - final, GDS (ECO)
     - +0.778
     - 0
     - +0.082 (fast)
     -
     - 0
     - 1,600,463
     - eco_edge_replication.rst
   * - first sign-off of the final layout
     - 8d1f02f
     - sign-off
     - +0.972
     - 0
     - -0.037 (shift, fast)
     - 0
     - 0
     - 1,599,879
     - signoff_first_layout.rst
   * - scan shift hold stage and whole sign-off, base
     - 2f258db
     - sign-off, all checks passed
     - +0.972
     - 0
     - +0.122
     - 0
     - 0
     - 1,599,879
     - signoff_base.rst
   * - confirming whole sign-off, base
     - 1c8bbbd
     - SIGNOFF PASS
     - +0.972
     - 0
     - +0.122
     - 0
     - 0
     - 1,599,879
     - signoff_base.rst
   * - whole sign-off, ECO revision on the current base
     - 1c8bbbd
     - SIGNOFF FAIL, latency miss of rows H-2 and H-1 listed
     - +0.971
     - 0
     - +0.122
     - 0
     - 0
     - 170 cells added
     - eco_edge_replication.rst
   * - CI from a fresh clone, empty HOME, its own build folder (5 min 02 s)
     - dbf9631
     - CI passed
     -
     -
     -
     -
     -
     -
     -
   * - rebuild, first whole sign-off, base
     - d1080d0
     - SIGNOFF FAIL, electrical (stopped)
     - +0.909
     - 0
     - +0.140 (fast)
     - 0
     - not run
     - 1,598,221
     - electrical_sram_outputs.rst
   * - capacitance margin, electrical and slack only
     - 99ebaca
     - electrical and slack passed
     - +1.473
     - 0
     - +0.120
     - 0
     - not run
     -
     - electrical_sram_outputs.rst
   * - capacitance margin, whole sign-off of base and ECO (stopped after 23 base checks passed)
     - 99ebaca
     - stopped: the reset check of the final netlist failed
     - +1.426 (flow)
     - 0
     - +0.140 (flow)
     - 0
     - not run
     -
     - signoff_closure.rst
   * - reset check of the final netlist
     - 6bd708d
     - RESET STATE FAIL (scan_out)
     -
     -
     -
     -
     -
     -
     - reset_state_final.rst
   * - scan_out gated with scan_mode, whole sign-off, base
     - e7adf63
     - SIGNOFF FAIL, exceptions (stopped)
     - +1.357 (flow)
     - 0
     - +0.140 (flow)
     - 0
     - not run
     -
     - signoff_closure.rst
   * - closure whole sign-off, base
     - 55e4c96
     - SIGNOFF PASS
     - +1.481
     - 0
     - +0.132
     - 0
     - 0
     - 1,593,507
     - signoff_closure.rst
   * - closure whole sign-off, ECO revision
     - 55e4c96
     - SIGNOFF FAIL, goals row missing; rest open on DR-3
     - +1.480
     - 0
     - +0.132
     - 0
     - 0
     - 174 cells added
     - signoff_closure.rst
   * - CI from a fresh clone after the scan_out gate, empty HOME, own build folder (4 min 34 s)
     - d1ff86e
     - CI passed (the run of 611881e had failed check-floorplan)
     -
     -
     -
     -
     -
     -
     -
   * - release 1.0, fresh clone, make -j2 signoff and both release runs (58 min 44 s)
     - 9ca3e9b
     - base SIGNOFF PASS (release); ECO SIGNOFF OPEN, release bars fail on its listed items
     - +1.481
     - 0
     - +0.132
     - 0
     - 0
     - 1,593,507
     - release_1_0.rst
   * - 60 fps synthesis with the cost unit's border kept (SYNTH_KEEP=dru_cost), sign-off RTL check
     - 07aae58
     - synthesis and floorplan; RTL check leaves 79 of 16,444 points on random cycles, as the flat netlist does
     - -0.023 (estimate)
     -
     -
     -
     -
     - 1,451,474
     - equivalence_cost_center.rst
   * - plain hand-off SDC, base views read back at three corners, 4 threads (read-back slack)
     - d7db895
     - views check passed, self-test 10 of 10
     - +1.358
     - 0
     - +0.132
     -
     -
     -
     - handoff_sdc_plain.rst
   * - flow sessions on the platform's cell libraries, base rebuilt from the clock tree in build/f3, sign-off timing check
     - f3c6909
     - final; sign-off timing passed (--only timing), flow within 2 ps of it
     - +1.436
     - 0
     - +0.130
     - 0
     - not run
     - 1,592,589
     - flow_timing_agreement.rst
   * - 60 fps grade, first layout, density 0.50
     - 1646713
     - global route; one gcell edge beside a Metal5 strap one track over its adjusted capacity, routing not started
     - +0.203 (global route)
     - 0
     - +0.069
     - 1
     -
     -
     - grade_60fps_closure.rst
   * - 60 fps grade, density 0.46, core sized from its own synthesis (outline not the released one)
     - 3b380ea
     - final; sign-off slack and electrical passed
     - +0.411
     - 0
     - +0.142
     - 0
     -
     -
     - grade_60fps_closure.rst
   * - 60 fps grade, base core and pins, density 0.42
     - 658c1b4
     - whole sign-off stopped before DRC when the flow changed, every check up to LVS passed
     - +0.249
     - 0
     - +0.099
     - 0
     - not run
     -
     - grade_60fps_closure.rst
   * - every stage on the platform's libraries, three extractions compared on the base (build/new)
     - a66e26b
     - final; sign-off slack passed; flow within +0.018 and -0.111 ns of sign-off on 933 endpoints
     - +0.876
     - 0
     - +0.120
     - 0
     -
     -
     - flow_timing_agreement.rst
   * - 60 fps grade on the flow of a66e26b (build/new)
     - a66e26b
     - final; sign-off slack and electrical passed, flow 74 ps under sign-off
     - +0.086
     - 0
     - +0.141
     - 0
     -
     - 1,595,160
     - grade_60fps_closure.rst
   * - whole sign-off of the three revisions on the flow of a66e26b, make -j3 signoff with --record
     - 7793be3
     - base SIGNOFF PASS (29 checks), 60 fps SIGNOFF PASS (30 checks); ECO SIGNOFF FAIL on frozen, its list of removed cells being stale
     - +0.876 / +0.086
     - 0
     - +0.120 / +0.141
     - 0
     - 0
     - 1,597,533 / 1,595,160
     - grade_60fps_closure.rst
   * - ECO revision again, with its list of removed cells regenerated, --record
     - 0166ffe
     - SIGNOFF OPEN (23 checks passed), open only on its listed items; 173 cells added, 0 moved, 71 removed
     - +0.875
     - 0
     - +0.120
     - 0
     - 0
     - 173 cells added
     - release_1_1.rst
   * - CI from a fresh clone, empty HOME, own build folder (6 min 13 s)
     - 1950d16
     - CI passed, 11 steps, the 60 fps grade's floorplan and early checks among them
     -
     -
     -
     -
     -
     -
     -
   * - release 1.1, fresh clone, make -j3 signoff and the three release runs (72 min)
     - 1950d16
     - base and 60 fps SIGNOFF PASS (release); ECO SIGNOFF OPEN, release bars fail on its listed items
     - +0.876 / +0.086
     - 0
     - +0.120 / +0.141
     - 0
     - 0
     - 1,597,533 / 1,595,160
     - release_1_1.rst
   * - metal-only ECO RTL patch (invalid_code at 0x34), synthesis of the patched copy (build/rtlB)
     - 033bb21
     - synthesis, with the eight released testbench runs passing on the patched copy and 28 cells (one register) for the new function
     - +0.008 (estimate)
     -
     -
     -
     -
     - 1,447,420
     - invalid_code_rtl.rst
   * - testbench mutant check after the line-end frame of the edges run, base and 60 fps grade
     - 3045b8c
     - testbench, coverage, gate-level simulation and mutant check passed; 17 of 20 control mutants caught (16 before), five survivors argued in the verification plan
     -
     -
     -
     -
     -
     -
     - mutants_ports.rst
   * - held route of 40 nets on a copy of the routed base, every other net held (build/heldD)
     - 22d5aaa
     - detailed route of the 40 nets, spliced DEF equal to the base but for them; frozen check passed, nets_rerouted 28
     -
     -
     -
     - 0
     - 0
     -
     - held_route_trial.rst
   * - metal-only ECO testbench, eleven runs of the revision on the patched copy, bench group (build/signoff/metal-bench-C)
     - 16fa550
     - bench, 11 of 11 runs pass in 1.43 s of simulation; the three runs of the code fail on five wrong copies
     -
     -
     -
     -
     -
     -
     - invalid_code_bench.rst
   * - spare cells at a pitch of 240 um, base and 60 fps grade to GDS (build/spares, build/spares60)
     - 750c73a with spare_pitch 240
     - final database, 38 islands; base flow setup +1.147, grade +0.101; whole sign-off of the base passed but the record
     - +1.147
     - 0.000
     - +0.136
     - 0
     - 0
     -
     - spare_cells.rst
   * - spare cells at a pitch of 230 um, base and 60 fps grade to GDS (build/spares230, build/spares230_60)
     - 750c73a
     - final database, 42 islands; base flow setup +1.342, grade +0.008; the kept pitch
     - +1.342
     - 0.000
     - +0.130
     - 0
     - 0
     -
     - spare_cells.rst
   * - Metal2 blockages over the open spare pins, base to GDS
     - 750c73a with pin blockages
     - detailed route left 321 shorts and 10 spacing faults on Metal2, 86 antenna nets; dropped
     -
     -
     -
     - 0
     - 331
     -
     - spare_cells.rst
   * - whole sign-off of the base with spare cells, --record
     - 58a60ad
     - SIGNOFF PASS, 29 passed; 63.51 mW, drop 0.036% VDD, 0.043% VSS
     - +1.435
     - 0.000
     - +0.117
     - 0
     - 0
     - 657,190
     - spare_cells.rst
   * - whole sign-off of the 60 fps grade with spare cells, --record
     - 58a60ad
     - SIGNOFF PASS, 30 passed; 85.44 mW, drop 0.075% VDD, 0.093% VSS
     - +0.089
     - 0.000
     - +0.131
     - 0
     - 0
     - 659,384
     - spare_cells.rst
   * - edge-replication ECO rebuilt on the base with spare cells, whole sign-off
     - 512e6e6
     - SIGNOFF OPEN on exactly the listed items (DR-3); 174 cells added, 0 moved, 68 removed
     - +1.433
     - 0.000
     - +0.117
     - 0
     - 0
     -
     - eco_edge_replication.rst
   * - metal-only ECO, first held route
     - 42f1934
     - held route stopped: no access to two spare outputs under base wires (DRT-0073)
     -
     -
     -
     - 0
     -
     -
     - metal_only_eco.rst
   * - metal-only ECO, whole sign-off, --record
     - 462049f
     - SIGNOFF PASS, 30 passed; 63.53 mW, drop 0.036% VDD, 0.043% VSS; nets_rerouted 98; 33 spares rewired, 100 nets routed, cells unchanged
     - +1.436
     - 0.000
     - +0.117
     - 0
     - 0
     -
     - metal_only_eco.rst
   * - CI from a fresh clone, empty HOME, own build folder (11 min 20 s, with three sign-offs running beside it)
     - 58a60ad
     - CI passed, 11 steps
     -
     -
     -
     -
     -
     -
     -
   * - release 1.2, fresh clone, layouts and views (20 min 42 s), make -j4 -k signoff SIGNOFF_FLAGS=--release (29 min 17 s), make signoff-scripts (20 min 46 s)
     - e525d7f
     - base, 60 fps grade and metal-only ECO SIGNOFF PASS (release); edge-replication ECO fails on its listed items only
     - +1.435 / +0.089 / +1.436
     - 0
     - +0.117 / +0.131 / +0.117
     - 0
     - 0
     -
     - release_1_2.rst
   * - read reuse checker bench, twelve case files on the reuse RTL and the RTL before it, and two faulty copies of the tag
     - 166abff
     - 12 of 12 runs pass (0.245 to 0.945 reads a pixel for each row, 2.000 before the reuse); both faulty copies fail the checker in every run and the testbench at the ports in lines; bench group 1.49 s of simulation
     -
     -
     -
     -
     -
     -
     - reuse_check.rst
   * - peak power, full-rate case, release 1.2 layout and the layout with read reuse and clock gates
     - c04ebc7 / 3b7741b
     - final database; peak 68.15 / 64.07 mW, right SRAM reads 2.000 / 1.997 a pixel, drop 0.064% / 0.062% (worse rail); workload 57.36 / 30.41 mW against sign-off's 63.51 mW for release 1.2
     -
     -
     -
     -
     -
     -
     - peak_power.rst
   * - base with the read reuse, sign-off power check
     - 8d6fe61
     - final; 40.10 mW on the workload (63.51 in release 1.2)
     - +1.181 (flow)
     - 0
     - +0.137 (flow)
     - 0
     - 0
     - 
     - power_recovery.rst
   * - base with the clock gates, sign-off power check and a trial of all checks but mutants, frozen, DRC, LVS and record
     - 2c71256
     - final; 34.06 mW; the rtl check refused the FIFO storage as a memory of 16 write clocks (fixed in a995311)
     - +0.858
     - 0
     - +0.129
     - 0
     - 
     - 
     - power_recovery.rst
   * - base and 60 fps grade with clock clusters of 150 um, sign-off power, slack, electrical, clocks
     - db3115b
     - final; 32.92 mW, 947 tree buffers (1,502 before)
     - +1.360 / +0.148 (flow)
     - 0
     - +0.137 / +0.140 (flow)
     - 0
     - 
     - 
     - power_recovery.rst, clock_tree.rst
   * - peak power in OpenROAD on the release 2.0 base
     - db3115b
     - final; peak 66.91 mW, right SRAM reads 1.997 a pixel, drop 0.057% VDD / 0.071% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - peak_power.rst
   * - metal-only ECO held route with every clock wire held to the tree's spacing (trial)
     - 8d6fe61, 85b07bd
     - coupling gained 36.4 fF against 126.6 fF; antenna faults (1, then 3 on the gated base)
     - 
     - 
     - 
     - 
     - 0
     - 
     - power_recovery.rst
   * - release 2.0 candidate, fresh clone, layouts and views (15 min 8 s), whole sign-off of the four revisions with --record side by side (49 min 52 s)
     - 6c830ce
     - base and 60 fps grade SIGNOFF PASS; metal-only ECO OPEN on equiv (tool row); edge-replication ECO OPEN on its listed items
     - +1.436 / +0.234 / +1.435
     - 0
     - +0.138 / +0.138 / +0.136
     - 0
     - 0
     - 
     - release_2_0.rst
   * - CI from a fresh clone, empty HOME, own build folder (12 min 35 s)
     - a6ba945
     - CI passed, 14 steps (the run at a7180f5 failed on the stale outline table)
     - 
     - 
     - 
     - 
     - 
     - 
     - release_2_0.rst
   * - metal-only ECO whole sign-off on the gated base, then --only equiv with patience 3, and both ECOs with the base's operator choices
     - f67f1af
     - failed: equiv leaves 78 u_cost.group_cost bits undecided in every run (rtl and record failed first on a stale synthesis and record)
     - +1.291
     - 0
     - +0.136
     - 0
     - 0
     -
     - release_2_0.rst
   * - both ECO revisions' --only equiv again with sign-off 1.6d on the candidate layouts
     - 6c830ce
     - failed: the same 78 u_cost.group_cost bits undecided in both
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - cost unit built apart (SYNTH_APART=dru_cost, ECOs with the base's port times): base layout, both ECO layouts, then --only equiv for both ECO revisions
     - 928a1d0
     - equiv PASS for both ECO revisions (6 of 6 items, 25 s each); base flow end +1.027 ns setup
     - +1.027 (flow)
     - 0
     - +0.134 (flow)
     -
     -
     -
     - release_2_0.rst
   * - release 2.0, fresh clone, make -j4 -k signoff with --record (1 h 4 min), then --release for each revision side by side (26 min 51 s)
     - 928a1d0
     - base, 60 fps grade and metal-only ECO SIGNOFF PASS under --release; edge-replication ECO FAIL on exactly its listed items
     - +1.129 / +0.234 / +1.129
     - 0
     - +0.127 / +0.138 / +0.127
     - 0
     - 0
     -
     - release_2_0.rst
   * - peak power on release 2.0's base layout (make peak-power)
     - 928a1d0
     - PEAK POWER PASS: 67.82 mW, drop 0.048% VDD / 0.049% VSS
     -
     -
     -
     -
     -
     -
     - peak_power.rst
   * - static drop at sign-off's instance power on release 2.0's base layout (make peak-drop-agreement, script of 955ff3b)
     - 928a1d0
     - DROP AGREEMENT PASS: pins as drawn 0.510 / 0.572 mV as sign-off; pins cut to the rail 0.855 / 0.849 mV
     -
     -
     -
     -
     -
     -
     - peak_power.rst
   * - peak power on release 2.0's base layout, supply pins cut to the rail (make peak-power, script of 955ff3b)
     - 928a1d0
     - PEAK POWER PASS: 67.82 mW, drop 0.076% VDD / 0.072% VSS
     -
     -
     -
     -
     -
     -
     - peak_power.rst
   * - CI from a fresh clone, empty HOME, own build folder (7 min 18 s)
     - 95f578f
     - CI passed, 14 steps
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - compact derivative, plan A: winner pair at the south of the central region, base grid
     - 143622f
     - global route of the route stage
     - +0.462 (placement)
     - 0
     -
     - 11
     -
     -
     - compact_derivative.rst
   * - compact derivative, plan A, TopMetal1 stripes every 104.26 um
     - 143622f
     - global route of the route stage
     -
     -
     -
     - 16
     -
     -
     - compact_derivative.rst
   * - compact derivative, plan B: W1 under R4, W0 alone at the south, base grid
     - bc8311f
     - routed
     - +0.883
     - 0
     - +0.136
     - 0
     - 0
     -
     - compact_derivative.rst
   * - compact derivative, plan B, W1 two tracks west, base grid
     - aede863
     - global route of the route stage
     -
     -
     -
     - 3
     -
     -
     - compact_derivative.rst
   * - compact derivative, plan B, W1 two tracks west, TopMetal1 stripes every 154.44 um
     - aede863
     - routed
     - +0.934
     - 0
     - +0.053
     - 0
     - 0
     -
     - compact_derivative.rst
   * - compact derivative, plan B, W1 three tracks west, islands in the channel of R4 and W1 (released plan)
     - 5c52f24
     - routed, sign-off PASS
     - +0.802 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0
     - 0
     - 645,977 cells, 944,222 macros
     - compact_derivative.rst
   * - CI from a fresh clone, empty HOME, own build folder, beside a release run (17 min 2 s)
     - d23ca1a
     - CI passed, 15 steps
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - release 2.1 run, fresh clone, six revisions, sign-off with --record and --release, compare with release 2.0
     - d23ca1a
     - base, 60 fps grade, metal-only ECO and compact derivative SIGNOFF PASS under --release; both edge-replication ECOs fail on exactly their listed items; COMPARE PASS
     - +0.802 (compact)
     - 0
     - +0.130 (compact)
     - 0
     - 0
     -
     - release_2_1.rst
   * - compact derivative peak power, supply pins cut to the rail (make compact-peak-power)
     - 5c52f24
     - PEAK POWER PASS: 67.20 mW, drop 0.264% VDD / 0.256% VSS
     -
     -
     -
     -
     -
     -
     - peak_power.rst
   * - release 2.1 compare with release 2.0, first run
     - d23ca1a
     - every DEF and GDS equal, then the self-test crashed on a floorplan DEF with only FIXED components, so the compare failed
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - release 2.1 compare with release 2.0, self-test fixed
     - 0498f10
     - COMPARE PASS, self-test caught every damaged file
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - wide-line derivative, first synthesis (make wide-synth)
     - 43aefe4
     - synthesis, 32,786 cells (base 32,811), 4,755 registers (base 4,713)
     - -0.98 (estimate; base -0.63)
     -
     -
     -
     -
     - 2,092,423
     -
   * - released netlists against release 2.1's checksums (make check-netlists, check-netlists-selftest)
     - 2d70709
     - NETLISTS PASS on six revisions, self-test caught the changed base and the missing grade
     -
     -
     -
     -
     -
     -
     - netlist_checksums.rst
   * - line rate self-test, workload copy with an idle record in every 4,096-pixel line (make wide-line-rate-selftest)
     - 0d88492
     - BENCH FAIL on the missing 4,096-pixel line, as required; PASS under the released line rule
     -
     -
     -
     -
     -
     -
     - line_rate_selftest.rst
   * - wide runs on copies of the RTL with 11-bit columns, 512-word left or 256-word right memories (make wide-narrow-selftest)
     - feed552
     - 5 of 5 wide runs FAIL on each of the three copies, as required
     -
     -
     -
     -
     -
     -
     - narrow_wide_copies.rst
   * - wide-line derivative, plan A: left pairs around a 134 um corridor, winner pair centred at the north, delay cell ahead of the register tree
     - b6d9133
     - route stage's global route, stopped before detailed routing; tightest gcell 116%, 3,864,795 um
     - +1.339
     - 0
     - +0.061
     - 0
     -
     - 644,105 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative, plan A without the delay cell
     - b6d9133
     - route stage's global route, stopped before detailed routing; SRAM lead 0.686 ns, 116 hold buffers after the tree
     - +0.754
     - 0
     - +0.097
     - 0
     -
     - 642,949 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative, plan B: winner pair 150 um west of channel A
     - b6d9133
     - route stage's global route, stopped before detailed routing; tightest gcell 116%, 4,057,710 um
     - +0.984
     - 0
     - +0.072
     - 0
     -
     - 655,011 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative, plan C: left pairs side by side at the north-west
     - b6d9133
     - route stage's global route, stopped before detailed routing; tightest gcell 114%, 3,898,140 um
     - +1.317
     - 0
     - +0.085
     - 0
     -
     - 646,620 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative, plan A routed (released plan)
     - eb08a60
     - final database, GDS, views
     - +1.307 (flow), +1.315 (sign-off)
     - 0
     - +0.139 (flow), +0.132 (sign-off)
     - 0
     - 0
     - 647,618 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative, first whole sign-off (make wide-signoff-base)
     - b6d9133
     - SIGNOFF FAIL on goals (the base's testbench measured no bench_line_pixels) and record; the other 28 checks passed
     - +1.315
     - 0
     - +0.132
     -
     - 0
     -
     - wide_derivative.rst
   * - wide-line derivative, whole sign-off with its own testbench (make wide-signoff-base SIGNOFF_FLAGS=--record)
     - 135ac41
     - SIGNOFF PASS, 29 checks; 35.48 mW on six 4,096-pixel lines, 8,704 cycles a line
     - +1.315
     - 0
     - +0.132
     -
     - 0
     - 647,617 cells, 1,591,608 macros
     - wide_derivative.rst
   * - wide-line derivative peak power, six 4,096-pixel lines at full rate (make wide-peak-power)
     - 8acf814
     - PEAK POWER PASS: 79.08 mW, drop 0.064% VDD / 0.081% VSS
     -
     -
     -
     -
     -
     -
     - wide_derivative.rst
   * - wide-line derivative's edge-replication ECO at 16,384 random patterns, whole sign-off (make wide-eco-signoff)
     - 4a0b47d (ECO of c42db7f's script)
     - SIGNOFF FAIL: equiv and rtl, u_window_select.right_row_select[14:12] differ; 212 added, 0 moved, 81 removed
     - +1.176 (flow)
     - 0
     - +0.116 (flow)
     -
     - 0
     -
     - wide_derivative.rst
   * - wide-line derivative's edge-replication ECO at 32,768 random patterns, whole sign-off (make wide-eco-signoff)
     - 4a0b47d
     - SIGNOFF FAIL on record alone, open on the listed DR-3 items; equiv and rtl pass; 209 added, 0 moved, 81 removed
     - +1.314
     - 0
     - +0.114
     -
     - 0
     -
     - wide_derivative.rst
   * - release 2.2 run, fresh clone, eight revisions, sign-off with --record (60 fps grade run again after a frozen check that started before the base's DEF existed)
     - 6195d4a
     - base, 60 fps grade, metal-only ECO, compact and wide-line derivatives SIGNOFF PASS; the three edge-replication ECOs OPEN on their listed items
     - +1.315 (wide)
     - 0
     - +0.132 (wide)
     - 0
     - 0
     - 647,617 cells, 1,591,608 macros (wide)
     - release_2_2.rst
   * - release 2.2, signoff run --release of eight revisions, project scripts, compare of six revisions with release 2.1's layouts rebuilt from its tag
     - 6195d4a
     - five revisions SIGNOFF PASS under --release; the three edge-replication ECOs fail on exactly their listed items; scripts pass; COMPARE PASS
     - +1.315 (wide)
     - 0
     - +0.132 (wide)
     - 0
     - 0
     -
     - release_2_2.rst
   * - CI from a fresh clone, empty HOME, after the wide-line RTL change
     - 52a2fe0
     - FAIL in reuse-check-selftest: the faulty copy clear_after_grant no longer applied to the right buffer's new declarations (1 of 2 hunks); rebased in 1b82dfb, then 19 steps passed in 9 min 20 s
     -
     -
     -
     -
     -
     -
     - release_2_2.rst
   * - functional ECO with proved net reuse: the three edge-replication ECOs on release 2.2's bases, and the wide-line ECO at 16,384 patterns (make eco-equiv, compact-eco-equiv and the wide rules)
     - 96c6aaa
     - ECO final database, equivalence PASS for all four; 190, 197, 209 and 209 added, 0 moved; every DEF equal to release 2.2's (the wide ECO at 16,384 patterns failed its equivalence check with the earlier script)
     - +1.307 (wide, flow)
     - 0
     - +0.116 (wide, flow)
     -
     -
     - 2,240,198 (wide)
     - eco_net_proof.rst
   * - clock rule check and its self-test on the first final DEFs with clock rules (base, 60 fps grade, metal-only and edge-replication ECOs, compact and wide-line derivatives), and on release 2.2's DEFs
     - 2fa4606
     - RULES PASS on all six; each self-test copy RULES FAIL on exactly its two damaged nets; release 2.2's eight DEFs RULES FAIL (1,109 faults on the base)
     -
     -
     -
     -
     -
     -
     - clock_rules.rst
   * - clock arrivals of the four ECOs against their bases at a bound of 10 ps, release 2.2 and the ruled layouts
     - 2fa4606
     - release 2.2: metal-only ECO +29.97 ps FAIL, edge-replication ECOs +10.45 FAIL, +9.82 PASS, -10.80 FAIL; ruled: metal-only +4.82 PASS, base's ECO +9.54 PASS; self-test copies 0.1 ps over the bound FAIL
     -
     -
     -
     -
     -
     -
     - clock_rules.rst
   * - floorplan and placed DEFs of the four revisions with a layout of their own against release 2.2 (make release-compare-placed)
     - 2fa4606
     - COMPARE PASS, 8 files equal, 4 ECO revisions listed as not compared; self-test copies with one component moved FAIL
     -
     -
     -
     -
     -
     -
     - clock_rules.rst
   * - base with the clock rules of its classes, route to final stage (342 nets double width and spacing, 765 leaves double spacing)
     - e10e7f3
     - final; no router violation, no antenna fault; placed DEF equal to release 2.2's; skew 0.212 / 0.086 ns
     - +1.035
     - 0
     - +0.134
     - 0
     - 0
     -
     - clock_routing_rules.rst
   * - metal-only ECO on the first rule base, held route with blockages at the rules' spacing
     - e10e7f3
     - final; 115 nets rerouted, no router violation, no antenna fault; register clock arrivals +4.82 / +1.70 ps (make metal-eco-clocks PASS)
     -
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - compact derivative with the rules, Metal4 reserve 5% and then none
     - 48f7582
     - route stage stopped on one track of overflow at (900, 1037) um with the reserve; without it final, +0.92 ns
     - +0.92
     - 0
     -
     - 1, then 0
     - 0
     -
     - clock_routing_rules.rst
   * - three functional ECOs with the held route, dead registers as renamed clock loads
     - 5ef247c
     - final; arrivals +6.40, +7.20, -9.95 ps (slow); setup of the changed registers +0.132, +0.905, +0.364 ns; every netlist equivalent
     - +0.132 (dru_eco, changed registers)
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - release 3.0 run, fresh clone, make -j3 -k signoff with --record
     - 5ef247c
     - base, 60 fps grade, metal-only ECO, compact and wide-line derivatives SIGNOFF PASS; the three functional ECOs stopped at their views (three scan flops on no chain)
     - +1.133 (wide)
     - 0
     - +0.130 (wide)
     - 0
     - 0
     -
     - release_3_0.rst
   * - functional ECOs, dead registers kept on their chains, working tree before 9817e25
     - 3d7682c + working tree
     - final; wide ECO ARRIVALS FAIL, 16 write_data registers at -10.46 ps (slow), their branch routed again for a new tie cell under its Metal2; base +8.67, compact +6.74 ps
     -
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - the same with placement blockages over clock Metal1 and Metal2 for the new cells, working tree before 9817e25
     - 3d7682c + working tree
     - final; no clock net routed again for a new cell; wide ECO still ARRIVALS FAIL at -10.05 ps (6 registers, coupling lost to a reused net); base +9.11, compact +8.44 ps
     -
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - functional ECOs, dead registers kept on their chains and clock wires blocked for new cells; dead logic removed or kept
     - 9817e25
     - removed: +22.24, +6.84, -9.98 ps; kept: +9.22, +6.29, +7.10 ps (slow, make eco-clocks); kept taken
     -
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - whole sign-off of the three functional ECOs
     - 706b2ab
     - SIGNOFF FAIL on grid (open supply pins of fill), frozen (renamed clock loads) and slack (dru_eco -0.108 ns where the flow had +0.022 ns)
     - -0.108 (dru_eco)
     -
     -
     -
     - 0
     -
     - clock_routing_rules.rst
   * - whole sign-off of the three functional ECOs with supply connections and a 0.2 ns repair margin
     - 8b24e1c
     - SIGNOFF FAIL on frozen alone (the committed exceptions lacked the new names), the DR-3 items open; grid and slack pass; dru_eco +0.499 ns in the flow
     - +0.377 (dru_eco)
     -
     -
     -
     - 0
     -
     - release_3_0.rst
   * - release 3.0, signoff run --release of eight revisions, project scripts, compare of the floorplan and placed DEFs with release 2.2's run
     - 839d44a
     - five revisions SIGNOFF PASS under --release; the three edge-replication ECOs fail on exactly their listed items; scripts pass; COMPARE PASS
     - +1.133 (wide)
     - 0
     - +0.130 (wide)
     - 0
     - 0
     -
     - release_3_0.rst
   * - CI from a fresh clone, empty HOME
     - 839d44a
     - 19 steps passed in 16 min 5 s
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - CI from a fresh clone of the release 3.0 tag, empty HOME
     - 53dc213
     - 19 steps passed in 11 min 31 s
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - the four ECO final stages again after their shared procedures were moved to a file of their own
     - 70c7c4f
     - final DEFs and netlists of dru_eco, dru_metal_eco, dru_compact_eco and dru_wide_eco equal the release 3.0 run's
     -
     -
     -
     -
     -
     -
     - release_3_0.rst
   * - release 3.0 rebuilt from tag v3.0 in a fresh clone, eight layouts and views, as the reference of release 3.1
     - 53dc213
     - eight final layouts and views
     -
     -
     -
     -
     -
     -
     - reset_wait_scan_en.rst
   * - sign-off timing of release 3.0's base with the first shift constraints, scan_en's cross-clock paths false
     - 53dc213 with the shift constraints changed
     - constrained failed: no bound on scan_en's paths to 64 and 4,782 scan enables of the other clock
     -
     -
     -
     -
     -
     -
     - reset_wait_scan_en.rst
   * - base placement with the wait bounds in the constraints, each alone, other values, and a redundant 8.417 ns bound
     - c57ebd7 candidates
     - placement: another 5_place.def each time; the released constraints reordered gave the released one
     -
     -
     -
     -
     -
     -
     - reset_wait_scan_en.rst
   * - release 3.1 layouts from an empty build folder
     - 1d5ab2b
     - eight final layouts and views; five equal to release 3.0, wide-line copy -0.824 -> +0.656 ns, 60 fps scan_en hold -0.005 -> +0.183 ns
     - +0.188 (60 fps)
     - 0
     - +0.067
     - 0
     - clean
     -
     - reset_wait_scan_en.rst
   * - 60 fps grade's scan shift stage with scan_en timed, repair with scan_en held only
     - c57ebd7
     - stopped: scan_en missed hold by 0.005 ns at the fast corner; the stage now repairs it (1d5ab2b)
     -
     -
     - -0.005
     -
     -
     -
     - reset_wait_scan_en.rst
   * - first --record run of the wide-line ECO on its new base
     - c57ebd7
     - SIGNOFF FAIL on frozen: the repair moved _24577_ by one site; the ECO final stage now holds the base where a cell would move (a5b7af1, b0062e3)
     - +0.670
     - 0
     - +0.110
     - 0
     - clean
     -
     - reset_wait_scan_en.rst
   * - first --release run of the metal-only ECO
     - 781039d
     - SIGNOFF FAIL on gatesim, size, equiv and record: its synthesized netlist had not been built; passed after make metal-eco-synth
     - +0.738
     - 0
     - +0.068
     - 0
     - clean
     -
     - reset_wait_scan_en.rst
   * - release 3.1 sign-off, --record and --release for each revision
     - 781039d
     - five SIGNOFF PASS; three edge-replication ECOs fail only on their listed DR-3 items
     - +0.188 (60 fps)
     - 0
     - +0.067
     - 0
     - clean
     -
     - reset_wait_scan_en.rst
   * - CI from a fresh clone, empty HOME, own build folder
     - 781039d
     - 19 steps passed in 9 min 44 s
     -
     -
     -
     -
     -
     -
     - reset_wait_scan_en.rst
   * - CI from a fresh clone, empty HOME, own build folder
     - b7db552
     - 19 steps passed in 9 min 29 s (latency documents after an output stall; documents only)
     -
     -
     -
     -
     -
     -
     - reset_wait_scan_en.rst
   * - output stall bench on the 60 fps grade's release 3.1 RTL, both pointers delayed 6.313 ns
     - ef58797
     - bench: 38 cycles after an output stall, 743 pixels above 36; 37 with 1.5 ns delays
     -
     -
     -
     -
     -
     -
     - output_stall_latency.rst
   * - 60 fps grade with two read pointer stages and 1.5 ns pointer bounds, laid out from synthesis, signoff run --record
     - 6e70d56
     - final, SIGNOFF PASS; output stall bench 35 cycles
     - +0.390
     - 0
     - +0.137
     - 0
     - clean
     - 1,600,559
     - output_stall_latency.rst
   * - release 3.2 sign-off, --release for each revision
     - 5bbee74
     - five SIGNOFF PASS (the 60 fps grade among them); three edge-replication ECOs fail only on their listed DR-3 items
     - +0.390 (60 fps)
     - 0
     - +0.067
     - 0
     - clean
     -
     - output_stall_latency.rst
   * - CI from a fresh clone, empty HOME, own build folder
     - 289357b
     - 20 steps passed in 11 min 45 s (output stall benches side by side)
     -
     -
     -
     -
     -
     -
     - output_stall_latency.rst

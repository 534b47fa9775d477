# Osakor-RNM

Osakor-RNM is the real-number model cluster of an analog emulation chip.
Eight identical lanes evaluate fixed-point state-space and piecewise-linear models of analog blocks, one 128-bit instruction a cycle each, with four 16 x 24-bit multiply-add slots into saturating 40-bit accumulators, a 32-entry state file, a piecewise-linear evaluator and eight hysteresis comparators that drive Boolean nets to the emulator's fabric.
The top level holds the step sequencer, an AHB-Lite slave, eight 256 x 128 program memories and the export crossbar.
The design is built in ASAP7 for 1.06 GHz, with the lane `rnm_lane` hardened once and placed eight times in the top level `rnm_cluster`.

![Placed cluster: lanes u_lane_0 to u_lane_7 in two rows, program memories u_pmem_0 to u_pmem_7 standing in the spine between them among the top's units, and the Boolean strip along the north edge](runs/rnm_cluster_placed.png)

The picture shows the placed cluster as `make cluster-picture` draws it.
The north row of lanes is placed R0 and the south row MX, so that every lane's pins face the spine.
Each column's two memories stand at its ends, the west one feeding the north lane and the east one the south lane.
The top's cells are coloured by the unit whose registers they feed, and the legend names the units.

The specification is in `doc/interface.rst` (ports, registers, timing and behaviour) and `doc/plan.rst` (floorplan, clocking, power, test and the derived sizes).
`doc/integration.rst` gives what a chip needs to place, clock, supply and test the cluster, and `doc/design_review.rst` keeps the review of the plan.

## Status

Release 1.0 (commit 280eccd) is the signed-off release. `make signoff` rebuilt the lane and the cluster from their sources in an empty build folder at that commit, and the sign-off command gave SIGNOFF PASS on each level in its whole run and again with the release bars (`signoff run signoff/NAME.toml --release`); the project's own checks and both view targets passed in the same run (runs/release_1_0.rst).
RTL is frozen (runs/rtl_freeze.rst) with the lane at 110.970 x 73.980 um and the cluster at 475.200 x 248.400 um, the outlines that the limits hold.
The table below gives release 1.0's figures. Sign-off figures are the command's own; the own checks are the project's scripts (flat timing and the flat clock tree time the cluster with each lane's netlist and parasitics, while the cluster's sign-off uses the lane's Liberty views). The cluster's sign-off figures rest on the lanes' views and on the program memory's typical-only view, so they are estimates in that sense (doc/integration.rst).

Release 1.0 acknowledges a lane-register write in the core domain's decode cycle, three registers before the write reaches the lane, and `rst_n` clears those registers. An `rst_n` that comes as the core domain takes a state-entry write can therefore end the transfer with OKAY and leave the entry unwritten. The main branch acknowledges a lane write only once it has reached its register, and `test=resets` sweeps `rst_n` over every `clk` offset of a state-entry write (it fails on release 1.0's `core_access`).

Release 1.0.1, which corrects the hand-off views, is not made. The main branch has changed since 1.0 as follows:

- Lane writes are acknowledged on the fifth `clk` edge after decode, as lane reads are, so a transfer that ends with OKAY has written its register; the interface document states the crossing's reset behaviour, wait states and step timing in full.
- The lane's Liberty views are written with the cluster's clock slew at the lane's `clk` pin (40 ps at SS). With the ideal edge of release 1.0 they read the lanes' export paths 9.4 to 12.0 ps better than flat timing; now the two agree within 2.5 ps on release 1.0's layout, and `make check-boundary-paths` compares them on the 20 worst paths across a lane's edge, within 3 ps (runs/rnm_cluster_boundary_1.rst). Flat timing also judges hold at SS and keeps 5 ps of setup at every endpoint but a borrowing latch, which it holds to zero.
- The cluster's Liberty views carry clock tree paths measured over every clock sink with each lane's own tree added (release 1.0's SS view gave a `max_clock_tree_path` of 267.6 ps, below its minimum). Every driven net is annotated in both levels' SPEF (release 1.0 left 10 unused input ports without parasitics at each level). `make views-check` holds all three and compares the lane's GDS with its abstract.
- The lane's `scan_shift` mode times `scan_en` (setup +4.47 ns at SS); the cluster's still holds it, see signoff/pending.
- The cluster's flow repairs data slew to 200 ps on the global routes and 225 ps in the ECO, repairs hold with the kit's hold cells, and a floorplan, scan and layer check of the cluster runs in `make ci` and `make signoff`. Its ECO adds repeaters on long single-load nets, delays early clock leaves in groups by place and blocks the tracks beside the clock trunk on M6 and M7 while it routes. The ECO and the threshold swap after it time each lane input at the slew that its pin sees, between the lane's view and a second slow view taken with a 150 ps edge, plus 20 ps for the lane's 5% derate, which the views leave out.

Both levels were built again from an empty build folder with the lane-write change (cluster route 12, runs/rnm_cluster_route_12.rst), and the lane's whole sign-off run gave SIGNOFF PASS (27 passed) with release 1.0's figures. The cluster's run failed on two checks, and flat timing read paths into the lanes up to 64 ps worse than the lanes' views did, so the cluster's ECO and threshold swap were extended and run again on route 12's detailed route (runs/rnm_cluster_eco_2.rst, commit 4b5607d). The cluster's whole sign-off run then gave SIGNOFF PASS (29 passed), and the table after release 1.0's gives its figures with the own checks of the same build. The lane-write change was taken by that new run of the flow, so it has no ECO script or patch of its own. The release bars and the view targets were not run on this build, so release 1.0 remains the released cluster.

| target (specification) | limit | measured | source |
|---|---|---|---|
| lane setup slack at SS, both modes, routed, 5% OCV | ≥ 0 | +15.7 ps | sign-off |
| lane hold slack at FF (TT, SS) | ≥ 0 | +10.6 ps (+18.6, +29.2) | sign-off |
| lane clock insertion and skew at SS | ≤ 350 ps, ≤ 80 ps | 254.5 ps, 40.2 ps | own check |
| lane clock insertion and skew at FF | ≤ 350 ps, ≤ 80 ps | 150.7 ps, 28.8 ps | own check |
| lane utilization, routed | 58% within 2 points | 57.44% | own check |
| lane outline | 3:2 | 110.97 x 73.98 um | sign-off (die area 8,209.6 um²) |
| lane static IR drop, power virus, at the cluster's M7 landing points | ≤ 0.4% | VSS 0.286% (1.80 mV), VDD 0.264% (1.66 mV), 13.2 mW | sign-off |
| lane router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | sign-off |
| lane slew | SDC 250 ps and Liberty; 60 ps on clock pins at TT | 196.9 ps at SS; 29.5 ps | sign-off |
| lane sign-off, whole run and release bars | SIGNOFF PASS | SIGNOFF PASS (28 passed), both runs | sign-off |
| SLVT share, lane and cluster | ≤ 25% | 0.17%, 1.90% (0.37% flat with the lanes) | own check |
| channels between lanes and along the edges | ≤ 12 um | 11.718 um widest of 26 | own check |
| cluster setup at SS, both modes | ≥ 0 | func +10.1 ps, scan_shift +315.9 ps | sign-off |
| cluster hold at FF (TT, SS), both modes | ≥ 0 | +7.8 ps (+14.5, +20.6) | sign-off |
| cluster router violations, DRC, LVS | 0, pass, pass | 0, pass, pass (wells included) | sign-off |
| cluster slew | SDC 250 ps; 60 ps on clock pins at TT | 250 ps at SS on one pin, at the limit to the command's rounding; 56.1 ps | sign-off |
| cluster port skew of `clk` | ≤ 47.2 ps | 25.9 ps (FF) | sign-off |
| cluster sign-off, whole run and release bars | SIGNOFF PASS | SIGNOFF PASS (30 passed), both runs | sign-off |
| cluster static IR drop, power virus, bumps on the 40 um grid | ≤ 2% (the cluster's share) | VDD 1.55% (9.74 mV), VSS 1.35% (8.48 mV), 182.8 mW | sign-off |
| stacked drop, lane plus cluster, at 1.25 times the power-virus power | ≤ 19 mV a rail | VDD 14.25 mV, VSS 12.85 mV | sign-off figures of both levels, added |
| stacked drop, sustained workload, at 1.25 times its power | ≤ 19 mV a rail | VDD 9.30 mV, VSS 8.89 mV | own IR flow, both levels |
| cluster clock insertion and skew, flat with the lanes, SS | ≤ 595 ps, ≤ 100 ps (aim 560 ps, 90 ps) | 518.4 ps, 83.6 ps | own check |
| cluster clock insertion and skew, flat with the lanes, FF | ≤ 595 ps, ≤ 100 ps | 348.1 ps, 67.7 ps | own check |
| cluster flat timing across the hierarchy | ≥ 0 | func setup at SS +2.3 ps, hold at FF +7.8 ps; scan_shift setup +315.9 ps, hold +7.8 ps | own check |
| IR drop, sustained workload | level's share | lane 1.50 mV (5.90 mW), cluster 6.04 mV (117.9 mW) | own IR flow |
| scan shift through every chain | all chains | lane 8 of 8, cluster 9 of 9, routed netlists | own check |
| no control output unknown after reset (four-state) | none | none, in four reset orders | own check |
| hand-off views read back | all | 17 of 17 | `make views-check` (runs/views_1_0.rst) |
| coverage, lines and branches | ≥ 90% | 100%, 99.5% | sign-off |
| step cycles of the 16-state, 4-input model | ≤ 88 (12.0 steps/us) | 86 (12.3 steps/us) | sign-off (bench) |
| mutants at the cluster, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | sign-off; runs/rnm_cluster_mutants_2.rst |
| mutants at the lane, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 15 of 20 at release; 30 of 30 / 19 of 20 with the later tests | sign-off; runs/rnm_lane_mutants_1.rst |

Cluster route 12 with ECO 2 on the main branch, whole sign-off run (SIGNOFF PASS, 29 passed; runs/rnm_cluster_eco_2.rst) and the own checks of that build:

| target (specification) | limit | measured | source |
|---|---|---|---|
| cluster setup at SS, `func` and `scan_shift` | ≥ 0 | 0.0 ps (a lockup latch that borrows), +154.2 ps | sign-off |
| cluster hold at FF (TT, SS), both modes | ≥ 0 | +8.0 ps (+23.8, +38.2) | sign-off |
| cluster slew | SDC 250 ps; 60 ps on clock pins at TT | 232 ps at SS; 55.1 ps | sign-off |
| cluster port skew of `clk` | ≤ 47.2 ps | 36.4 ps (FF) | sign-off |
| cluster router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | sign-off |
| cluster static IR drop, power virus | ≤ 2% | 1.55% (9.75 mV), 184.2 mW | sign-off |
| cluster flat timing across the hierarchy | ≥ 0 | func setup at SS 0.0 ps at 3 borrowing latches and +5.2 ps elsewhere, hold at FF +8.0 ps; scan_shift setup +154.2 ps, hold +8.0 ps | own check |
| cluster clock insertion and skew, flat with the lanes, SS | ≤ 595 ps, ≤ 100 ps (aim 560 ps, 90 ps) | 510.3 ps, 76.9 ps | own check |
| cluster clock insertion and skew, flat with the lanes, FF | ≤ 595 ps, ≤ 100 ps | 334.3 ps, 57.4 ps | own check |
| SLVT share, cluster | ≤ 25% | 3.16% (0.49% flat with the lanes) | own check |
| channels between lanes and along the edges | ≤ 12 um | 11.718 um widest | own check |
| cluster IR drop, sustained workload | 2% (12.6 mV), the cluster's share | VDD 6.53 mV, VSS 5.65 mV, 118.9 mW | own IR flow |
| stacked drop, lane plus cluster, at 1.25 times the power-virus power | ≤ 19 mV a rail | VDD 14.26 mV, VSS 12.86 mV | sign-off figures of both levels, added |
| stacked drop, sustained workload, at 1.25 times its power | ≤ 19 mV a rail | VDD 9.91 mV, VSS 8.93 mV | own IR flow, both levels |
| scan shift through every chain | all chains | lane 8 of 8, cluster 9 of 9, routed netlists | own check |
| no control output unknown after reset (four-state) | none | none, in four reset orders | own check |
| coverage, lines and branches; mutants, all modules / control logic | ≥ 90%; 26 of 30 / 14 of 20 | 100%, 99.5%; 29 of 30 / 19 of 20 | sign-off |

The hot spots of the power-virus maps, what drew the current and what cleared each, are in runs/hot_spots.rst, and the IR maps of both workloads at both levels in `runs/ir_*.png` (runs/own_checks_ir.rst), the cluster's as ECO 2's build drew them.

Open items and known weaknesses:

- The cluster's global route is longer than release 1.0's for causes not found: on route 12, 773,798 um in 21 overflow iterations against 708,747 um in 10, with the overflow over the memories at the spine's centre and at the lanes' pin edges. A lane view with release 1.0's ideal clock edge congests as much, so the views are not the cause (runs/rnm_cluster_route_12.rst).
- The lanes' Liberty views give each input one setup value, taken at a sharp edge and without the lane's derate, so the cluster's sign-off times paths into the lanes better than flat timing does: on route 12 before ECO 2 by up to 64 ps, and after it `make check-boundary-paths` fails on two paths into lane 3, 52.0 and 44.9 ps better in the views, which flat timing passes with +19.4 and +22.0 ps (runs/rnm_cluster_eco_2.rst).
- Flat `func` setup at SS is +5.2 ps outside the three borrowing lockup latches, at the own check's floor of 5 ps.
- The cluster's `scan_en` is held by case analysis in `scan_shift`, because its single 3.3 ns buffer chain reaches flops of both clocks (signoff/pending).
- The lane's abstract leaves its 1.08 um core margin open, though no lane shape lies there; the cluster's ECO still blocks a strip where its router shorts against a lane (runs/rnm_cluster_route_7.rst, runs/rnm_cluster_route_9.rst).
- The program memories are empty cells in the cluster's GDS, and the cluster's DRC and LVS ran without their contents.
- The cluster's trunk reaches the lane clock pins at 286.8 to 293.0 ps on M6 and M7 (flow, final stage), against the 240 ps planned; flat insertion and skew still meet the aims of 560 ps and 90 ps.
- In release 1.0 one cluster pin reads 0.25 ns of data slew at SS, at the SDC's limit, and flat setup at SS is +2.3 ps against the cluster run's +10.1 ps.
- runs/signoff.csv holds the lane's figures from route 12's whole sign-off run and the cluster's from ECO 2's.
- Three mutants survive with no test that can reach them: at the cluster, an inverted accumulator bank index that program rule 3 hides (runs/rnm_cluster_mutants_1.rst) and an AHB settle counter that wraps, which adds at most 3 wait states within the interface's 16 (runs/rnm_cluster_mutants_2.rst), and at the lane, a missing reset of `access_valid` that changes only a read cut by `rst_n` (runs/rnm_lane_mutants_1.rst).
- The tests added for the lane's mutants came after release 1.0's commit; the bench, coverage and mutant figures of that later commit are in runs/release_1_0.rst.
- Laying the cluster's chains by clock leaf did not lower its hold buffers (4,492 against 4,069), unlike the lane's (567 against 2,575); where the cluster's hold buffers go has not been broken down.
- Placement guided by the plan's data flow was run at the lane and not taken (runs/rnm_lane_place_6.rst).
- The lane is 31,399 cells at synthesis against an estimate near 27,000, and the top 22,242 against 16,000; three slots would come nearer the lane estimate but miss the throughput goal (runs/rnm_lane_slots.rst).

## Building

`make lane-route` takes the lane from its RTL to `build/rnm_lane/final.gds` (synthesis, floorplan, grid, scan swap, placement, chain stitching, repair, clock tree, global and detailed routing, filler and stream), and `make lane-views` writes its hand-off views (LEF abstract, Liberty, netlist, SPEF and SDC, a corner a session) to `build/rnm_lane/views/`.
`make cluster-gds LANE_ABSTRACT_ODB=build/rnm_lane/final.odb LANE_ABSTRACT_SPEF=build/rnm_lane/views/rnm_lane_%.spef` writes the routed lane's views for the cluster and takes the cluster to `build/rnm_cluster/final/6_final.gds` (placement, clock tree, global and detailed routing, an ECO round of repair on the routed database, fill and stream).
Each stage saves a database under `build/` and reruns only when the content of its inputs changes.
`make views` writes the hand-off views of both levels into `build/views/rnm_lane` and `build/views/rnm_cluster` (GDS, LEF abstract, Liberty at SS, TT and FF timing both modes, netlist, SPEF per corner and SDC per mode, the Liberty and SDC without a driving cell on the clock ports), and `make views-check` reads each of them back with OpenROAD, OpenSTA and KLayout into `build/views/readback.log`; doc/integration.rst describes them.
`make signoff` runs every level from its sources to GDS, then `signoff run` on each level, the project's own checks (`own-checks-physical`, `own-checks-sim`, `own-checks-ir`) and both view targets, and lists the exit status, start, end and sign-off verdict of each step in `build/signoff/steps.txt` (a sign-off step passes only on SIGNOFF PASS), with each step's log in `build/signoff/logs/`. Steps that don't depend on each other run side by side: the lane's sign-off (4 jobs) beside the cluster's flow, and the simulations beside the cluster's sign-off (10 jobs). The IR maps and the physical checks read both sign-off runs and follow them.
For release 1.0 it ran from a clean checkout in 2 hours 52 minutes of steps on this machine (runs/release_1_0.rst); a clean-checkout run on another machine of the same kind took 5 hours 20 minutes, 1 hour 45 minutes of it in the lane's flow and 1 hour 57 minutes in the cluster's. In the 1.0.1 attempt the lane's flow took 54 minutes.

`make ci` is the test command: it runs the reference model's unit checks, `signoff run --only lock,design,bench` at both levels with mutants and coverage at the cluster, the lane flow through placement and chain stitching with the lane's floorplan and scan check (`scripts/check_floorplan.tcl`), the cluster's flow through global placement with its floorplan, scan and channel checks (`make cluster-check`, `scripts/check_cluster_floorplan.tcl`), and `signoff run --early` at both levels (the cluster's on its synthesized netlist).
From a clean checkout with an empty HOME it took 14 minutes at commit 8c59e41, and 20 minutes 30 seconds at commit 1241d09 with the cluster's check added, while a release run shared the machine.

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `sim/` | the simulation model of `fakeram_256x128` (plain writes, read-first data) |
| `tb/` | the self-checking cluster testbench, the scan shift and four-state reset benches, and the project's model of the clock gate cell |
| `model/`, `tests/cases/` | the cycle-level reference model and the case files it generates |
| `constraints/` | SDC by mode (`func`, `scan_shift`) and level |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for each level |
| `scripts/` | the floorplan and scan checks of both levels and the project's own checks (SLVT, utilization, channels, clock tree, flat timing, boundary paths, scan shift, reset, IR maps) |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, plan and design review |

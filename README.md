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

The lane is signed off at its own level: the whole sign-off run on lane route 4 gave SIGNOFF PASS (runs/rnm_lane_route_4.rst).
The cluster is routed to GDS on that lane's views, with its clock trunk on M6 and M7, and repaired by its ECO stage (runs/rnm_cluster_route_6.rst). Its whole sign-off run passes timing, DRC, LVS and IR drop, and fails on one short that the ECO's routing left against a lane and on clock slew at TT on 22 pins, both in `signoff/pending` with their causes. The cluster and the design are not signed off.
RTL is frozen (runs/rtl_freeze.rst) with the lane at 110.970 x 73.980 um and the cluster at 475.200 x 248.400 um, the outlines that the limits now hold.
`make signoff` has run once end to end from a clean checkout, before the ECO stage existed (runs/make_signoff_1.rst); the figures below come from the project's own build folder and the records named in each row.
Figures marked sign-off come from the command's whole run; those from the flow's own timing use estimated or single-corner extracted parasitics and are estimates. The cluster's sign-off timing uses the lane's Liberty views, and the project's flat timing checks it with the lanes' netlists and parasitics.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane setup slack at SS, both modes, routed, 5% OCV | ≥ 0 | +15.7 ps | runs/rnm_lane_route_4.rst (sign-off) |
| lane hold slack at FF (TT, SS) | ≥ 0 | +10.6 ps (+18.6, +29.2) | runs/rnm_lane_route_4.rst (sign-off) |
| lane clock insertion and skew at SS | ≤ 350 ps, ≤ 80 ps | 254.5 ps, 40.2 ps | runs/own_checks_physical.rst (own check, lane route 4) |
| lane clock insertion and skew at FF | ≤ 350 ps, ≤ 80 ps | 150.7 ps, 28.8 ps | runs/own_checks_physical.rst (own check, lane route 4) |
| lane utilization, routed | 58% within 2 points | 57.44% | runs/rnm_lane_route_4.rst |
| lane outline | 3:2 | 110.97 x 73.98 um | runs/rnm_lane_route_4.rst |
| lane static IR drop, power virus, at the cluster's M7 landing points | ≤ 0.4% | 0.286% (VSS 1.80 mV, VDD 1.66 mV), 13.2 mW | runs/rnm_lane_route_4.rst (sign-off) |
| lane router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | runs/rnm_lane_route_4.rst (sign-off) |
| lane slew | SDC 250 ps and Liberty | met | runs/rnm_lane_route_4.rst (sign-off) |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS (27 checks) | runs/rnm_lane_route_4.rst |
| SLVT share, lane and cluster | ≤ 25% | 0.17%, 1.90% | runs/rnm_cluster_signoff_4.rst |
| channels between lanes and along the edges | ≤ 12 um | pass | runs/rnm_cluster_signoff_4.rst |
| cluster global route | no overflow | 0 | runs/rnm_cluster_route_6.rst |
| cluster setup at SS and hold at FF, both modes | ≥ 0 | +11.9 ps, +7.4 ps | runs/rnm_cluster_route_6.rst (sign-off) |
| cluster router violations | 0 | 1 (M6 short against u_lane_4 left by the ECO, pending) | runs/rnm_cluster_route_6.rst (sign-off) |
| cluster slew | SDC 250 ps; 60 ps on clock pins | data met; 22 clock pins at up to 67.4 ps at TT (pending) | runs/rnm_cluster_route_6.rst (sign-off) |
| cluster sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; routing and electrical failed, clocks open (the electrical item failed only on a pending row that no longer matched, since removed) | runs/rnm_cluster_route_6.rst |
| cluster static IR drop, power virus, bumps on the 40 um grid | ≤ 2% (the cluster's share) | VDD 1.55% (9.74 mV), 182.8 mW | runs/rnm_cluster_route_6.rst (sign-off) |
| stacked drop, lane plus cluster, at 1.25 times the power-virus power | ≤ 19 mV a rail | VDD 14.25 mV, VSS 12.85 mV | runs/rnm_cluster_signoff_4.rst (cluster route 6 reads the same 9.74 mV and 8.48 mV) |
| cluster DRC, LVS | pass, pass | pass, pass (wells included) | runs/rnm_cluster_route_6.rst (sign-off) |
| cluster clock insertion and skew, flat with the lanes, SS and FF | ≤ 595 ps, ≤ 100 ps (aim 560 ps, 90 ps) | SS 528.8 ps, 93.9 ps (skew over the aim, pending); FF 355.9 ps, 75.5 ps | runs/rnm_cluster_route_6.rst (own check) |
| cluster flat timing across the hierarchy | ≥ 0 | func setup at SS +2.2 ps, hold at FF +7.4 ps; scan_shift setup +315.9 ps, hold +7.4 ps | runs/rnm_cluster_route_6.rst (own check) |
| IR drop, sustained workload | | lane 1.50 mV (5.9 mW), cluster 6.04 mV (117.8 mW) | runs/own_checks_ir.rst, runs/rnm_cluster_signoff_4.rst |
| scan shift through every chain | all chains | lane 8 of 8, cluster 9 of 9, both routed | runs/rnm_cluster_signoff_4.rst |
| no control output unknown after reset (four-state) | none | none, in four reset orders | runs/rnm_cluster_signoff_4.rst |
| coverage, lines and branches | ≥ 90% | 100%, 99.5% | runs/own_checks_sim.rst |
| step cycles of the 16-state, 4-input model | ≤ 88 (12.0 steps/us) | 86 (12.3 steps/us) | bench run test=sustained |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | runs/rnm_cluster_mutants_1.rst |

The hot spots of the power-virus maps, what drew the current and what cleared each, are in runs/hot_spots.rst.

Each miss stands in `signoff/pending` with its figure and cause. Open items besides those:

- The cluster's trunk reaches the lane pins at 287 to 293 ps on M6 and M7, against the 240 ps planned; the clock stage's 283 balance buffers are sized before the trunk is routed, and the flat skew at SS is 93.9 ps against the 90 ps aimed at.
- The sustained IR map, SLVT share, channels, scan shift and four-state reset checks were last run on cluster route 4; `make views` has not been run on cluster route 6.
- Laying the cluster's chains by clock leaf did not lower its hold buffers (4,492 against 4,069), unlike the lane's (567 against 2,575); where the cluster's hold buffers go has not been broken down.
- The state file and the comparators beside it carry the lane's worst drop (1.80 mV) and have no added straps; the cluster spine's grid is unchanged.
- Placement guided by the plan's data flow was run at the lane and not taken (runs/rnm_lane_place_6.rst).
- The bench's runs take 46 to 58 s together, over the 40 s aimed at, because the power-virus workload alone loads 8,192 program words over AHB-Lite at about 19 clock cycles each.
- The lane is 31,399 cells at synthesis against an estimate near 27,000, and the top 22,258 against 16,000; three slots would come nearer the lane estimate but miss the throughput goal (runs/rnm_lane_slots.rst).

## Building

`make lane-route` takes the lane from its RTL to `build/rnm_lane/final.gds` (synthesis, floorplan, grid, scan swap, placement, chain stitching, repair, clock tree, global and detailed routing, filler and stream), and `make lane-views` writes its hand-off views (LEF abstract, Liberty, netlist, SPEF and SDC, a corner a session) to `build/rnm_lane/views/`.
`make cluster-gds LANE_ABSTRACT_ODB=build/rnm_lane/final.odb LANE_ABSTRACT_SPEF=build/rnm_lane/views/rnm_lane_%.spef` writes the routed lane's views for the cluster and takes the cluster to `build/rnm_cluster/final/6_final.gds` (placement, clock tree, global and detailed routing, an ECO round of repair on the routed database, fill and stream).
Each stage saves a database under `build/` and reruns only when the content of its inputs changes.
`make views` writes the hand-off views of both levels into `build/views/rnm_lane` and `build/views/rnm_cluster` (GDS, LEF abstract, Liberty at SS, TT and FF timing both modes, netlist, SPEF per corner and SDC per mode, the Liberty and SDC without a driving cell on the clock ports), and `make views-check` reads each of them back with OpenROAD, OpenSTA and KLayout into `build/views/readback.log`; doc/integration.rst describes them.
`make signoff` runs every level from its sources to GDS, then `signoff run` on each level, the project's own checks (`own-checks-physical`, `own-checks-sim`, `own-checks-ir`) and both view targets, and lists the exit status, start, end and sign-off verdict of each step in `build/signoff/steps.txt` (a sign-off step passes only on SIGNOFF PASS), with each step's log in `build/signoff/logs/`. Steps that don't depend on each other run side by side: the lane's sign-off (4 jobs) beside the cluster's flow, and the simulations beside the cluster's sign-off (10 jobs). The IR maps and the physical checks read both sign-off runs and follow them.
It ran once end to end from a clean checkout in about 4 hours 40 minutes (runs/make_signoff_1.rst), at a commit before the ECO stage; the ECO stage and the fixes that run called for have run step by step since, on the build folder of the project's own tree.

`make ci` is the test command: it runs the reference model's unit checks, `signoff run --only lock,design,bench` at both levels with mutants and coverage at the cluster, the lane flow through placement and chain stitching with the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` at both levels (the cluster's on its synthesized netlist).
From a clean checkout it took 32 minutes on a loaded 15-core machine, most of it in the lane flow and the mutants.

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
| `scripts/` | the floorplan and scan check and the project's own checks (SLVT, utilization, channels, clock tree, flat timing, scan shift, reset, IR maps) |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, plan and design review |

# Osakor-RNM

Osakor-RNM is the real-number model cluster of an analog emulation chip.
Eight identical lanes evaluate fixed-point state-space and piecewise-linear models of analog blocks, one 128-bit instruction a cycle each, with four 16 x 24-bit multiply-add slots into saturating 40-bit accumulators, a 32-entry state file, a piecewise-linear evaluator and eight hysteresis comparators that drive Boolean nets to the emulator's fabric.
The top level holds the step sequencer, an AHB-Lite slave, eight 256 x 128 program memories and the export crossbar.
The design is built in ASAP7 for 1.06 GHz, with the lane `rnm_lane` hardened once and placed eight times in the top level `rnm_cluster`.

![Routed cluster: two rows of four lanes, with the memories and sequencer in the spine](runs/rnm_cluster_routed.png)

The specification is in `doc/interface.rst` (ports, registers, timing and behaviour) and `doc/plan.rst` (floorplan, clocking, power, test and the derived sizes); `doc/design_review.rst` keeps the review of the plan.

## Status

The lane is signed off at its own level: its whole sign-off run on lane route 3 gave SIGNOFF PASS.
The cluster is routed to GDS on the signed-off lane's views and repaired by an ECO stage on its routed database. Its whole sign-off run after the ECO (runs/rnm_cluster_eco_1.rst) clears timing, slew, clock slew and routing; every check that failed there is a pending row whose miss is gone, and the rows are removed. The LVS item `wells` stays open as a fault of the command, and the project's flat timing misses one input port path (see below), so the cluster and the design are not signed off.
RTL is frozen (runs/rtl_freeze.rst) with the lane at 110.970 x 73.980 um and the cluster at 475.200 x 248.400 um.
`make signoff` has run once end to end from a clean checkout, before the ECO stage existed (runs/make_signoff_1.rst).
Every figure below is from the run named beside it. Figures from the flow's own timing use estimated or single-corner extracted parasitics and are marked as estimates; those marked sign-off come from the command's whole run. The cluster's sign-off timing uses the lane's Liberty views, and the project's flat timing checks it with the lanes' netlists and parasitics.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane setup slack at SS, routed, 5% OCV, 28 ps uncertainty | ≥ 0 | +23.4 ps | runs/rnm_lane_route_3.rst (sign-off) |
| lane hold slack at FF, routed | ≥ 0 | +9.0 ps | runs/rnm_lane_route_3.rst (sign-off) |
| lane clock insertion and skew at SS | ≤ 350 ps, ≤ 80 ps | 264.7 ps, 53.5 ps | runs/own_checks_physical.rst |
| lane clock insertion and skew at FF | ≤ 350 ps, ≤ 80 ps | 156.9 ps, 37.8 ps | runs/own_checks_physical.rst |
| lane utilization, routed | 58% within 2 points | 59.89% | runs/rnm_lane_route_3.rst |
| lane outline | 3:2 | 110.97 x 73.98 um | runs/own_checks_physical.rst |
| lane static IR drop, power virus window, fed at the cluster's M7 landing points | ≤ 0.4% | 0.380% (2.39 mV), 13.2 mW | runs/rnm_lane_route_3.rst (sign-off) |
| lane router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | runs/rnm_lane_route_3.rst |
| lane slew | within Liberty limits | met | runs/rnm_lane_route_3.rst |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS (27 checks) | runs/rnm_lane_route_3.rst |
| SLVT share, lane and cluster (routed) | ≤ 25% | 0.06%, 2.46% (cluster after ECO 1) | runs/own_checks_physical.rst |
| channels between lanes and along the edges | ≤ 12 um | 2.77 to 11.72 um | runs/own_checks_physical.rst |
| cluster global route | no overflow | 0 | runs/rnm_cluster_route_3.rst |
| cluster setup at SS and hold at FF, routed, both modes | ≥ 0 | +8.6 ps, +1.9 ps | runs/rnm_cluster_eco_1.rst (sign-off) |
| cluster clock insertion and skew, lanes included, routed (flow's extraction, estimate) | ≤ 595 ps, ≤ 100 ps | 570.3 ps, 88.0 ps | runs/rnm_cluster_eco_1.rst |
| cluster router violations | 0 | 0 | runs/rnm_cluster_eco_1.rst (sign-off) |
| cluster slew, routed | within Liberty limits; 60 ps on clock pins | met at every corner, clock pins too | runs/rnm_cluster_eco_1.rst (sign-off) |
| cluster sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL after ECO 1: 24 checks passed; routing, slack, clocks, electrical and record failed only on pending rows whose misses were gone (rows since removed); lvs open on the `wells` tool row | runs/rnm_cluster_eco_1.rst |
| cluster static IR drop, power virus window, 25% over, bumps on the 40 um grid | ≤ 2% (the specification's limit for the cluster) | VDD 1.55% (9.76 mV), VSS 1.35% (8.50 mV), 183.8 mW | runs/rnm_cluster_eco_1.rst (sign-off) |
| cluster DRC, LVS | pass, pass | DRC pass; LVS pass but for `wells`, which can't see the lanes' taps (open, `tool:`); the own well check passes | runs/rnm_cluster_eco_1.rst (sign-off), runs/own_checks_physical.rst |
| cluster clock insertion and skew, flat with the lanes, SS and FF | ≤ 595 ps, ≤ 100 ps | SS 558.2 ps, 98.9 ps; FF 362.1 ps, 54.0 ps | runs/rnm_cluster_eco_1.rst |
| cluster flat timing across the hierarchy, both modes | ≥ 0 | func setup at SS -10.3 ps on one input port path (missed, see `signoff/pending`); func hold, scan_shift setup and hold pass | runs/rnm_cluster_eco_1.rst |
| lane and cluster IR drop, sustained workload | | lane 1.88 mV, cluster 6.05 mV (routed, after ECO 1) | runs/own_checks_ir.rst, runs/rnm_cluster_eco_1.rst |
| scan shift through every chain | all chains | lane 8 of 8, cluster 9 of 9, both routed (cluster after ECO 1) | runs/own_checks_sim.rst, runs/rnm_cluster_eco_1.rst |
| no control output unknown after reset (four-state) | none | none, in four reset orders | runs/own_checks_sim.rst |
| coverage, lines and branches | ≥ 90% | 100%, 99.5% | runs/own_checks_sim.rst |
| step cycles of the 16-state, 4-input model | ≤ 88 (12.0 steps/us) | 86 (12.3 steps/us) | bench run test=sustained |
| bench runs | all pass | 11 of 11 pass | signoff --only design,bench |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | runs/rnm_cluster_mutants_1.rst |

Each miss stands in `signoff/pending` with its figure and cause. Open items besides those:

- The ECO's margins are thin: cluster skew flat at SS 98.9 ps against 100 ps, and the flow's extraction gives setup +8.6 ps and hold +2.9 ps at its fast corner.
- The sign-off command's LVS item `wells` can't judge the lanes' taps at the cluster (a `tool:` row in `signoff/pending`); `scripts/check_wells.py` (`make check-wells`) stands in and finds every n-well of both levels tapped.
- The cluster's largest clock insertion on the global routes was 594.8 ps against 595 ps, set by a lane's latest flop, so the tree has almost no margin there.
- The lane's power-virus drop of 0.380% meets its 0.4% share with little margin, and its utilization sits 0.1 point inside its band.
- The bench's runs take 46 to 58 s together, over the 40 s aimed at, because the power-virus workload alone loads 8,192 program words over AHB-Lite at about 19 clock cycles each.
- The lane is 31,399 cells at synthesis against an estimate near 27,000, and the top 22,258 against 16,000; three slots would come nearer the lane estimate but miss the throughput goal (runs/rnm_lane_slots.rst).

## Building

`make lane-route` takes the lane from its RTL to `build/rnm_lane/final.gds` (synthesis, floorplan, grid, scan swap, placement, chain stitching, repair, clock tree, global and detailed routing, filler and stream), and `make lane-views` writes its hand-off views (LEF abstract, Liberty, netlist, SPEF and SDC, a corner a session) to `build/rnm_lane/views/`.
`make cluster-gds LANE_ABSTRACT_ODB=build/rnm_lane/final.odb LANE_ABSTRACT_SPEF=build/rnm_lane/views/rnm_lane_%.spef` writes the routed lane's views for the cluster and takes the cluster to `build/rnm_cluster/final/6_final.gds` (placement, clock tree, global and detailed routing, an ECO round of repair on the routed database, fill and stream).
Each stage saves a database under `build/` and reruns only when the content of its inputs changes.
`make signoff` runs every level from its sources to GDS, then `signoff run` on each level and the project's own checks (`own-checks-physical`, `own-checks-sim`, `own-checks-ir`), and lists the exit status, start and end of each step in `build/signoff/steps.txt`, with each step's log in `build/signoff/logs/`. Steps that don't depend on each other run side by side: the lane's sign-off (4 jobs) beside the cluster's flow, and the simulations beside the cluster's sign-off (8 jobs). The IR maps and the physical checks read both sign-off runs and follow them.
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

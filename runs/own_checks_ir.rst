IR maps of the power-virus and sustained workloads
==================================================

Each level is mapped for two workloads. The power-virus drop is the sign-off command's own (check ``ir``), and
``scripts/ir_map.py`` draws its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` and holds the worst drop to the
level's share of the budget. The sign-off configuration's ``[power]`` workload comes from the locked limits file, and
no included file can override a key that another sets, so the sustained drop is computed by the project's own flow
in ``scripts/ir.mk`` and ``scripts/ir_sustained.tcl``. It solves the same grid with the same layer resistances,
corner (SS, 0.63 V) and ``[power] sources`` points as the sign-off check.

Both maps are held to the specification's shares at the unscaled power: 0.4 % (2.52 mV) for the lane and 2.0 %
(12.6 mV) for the cluster. The sustained workload has no limit of its own, so the same shares are applied to it.

Sustained flow
--------------

``make ir-maps-lane`` and ``make ir-maps-cluster`` run these steps on the database that the level's sign-off
configuration names in ``[files] odb``, each under ``build/checks_ir/LEVEL``:

1. OpenROAD writes the netlist with plain cell and net names and a counter module for every signal net.
2. Verilator builds the bench with that netlist (the lane) or with the top netlist and the lanes as RTL (the cluster),
   with cell models that Yosys builds from the SS Liberty.
3. ``+test=sustained`` runs whole and must print ``BENCH PASS``. Its window runs from the first to the last clock edge
   at which lane 0 takes an instruction, 51,218.159 to 51,535.950 ns (337 cycles, the four queued steps).
4. A second run counts the transitions and high samples of every net in that window, 100 ps after each clock edge.
5. OpenROAD sets the activity of every pin from the counts, computes power at SS and solves each net with
   ``analyze_power_grid -vsrc``, the sources being the configuration's points.

Verilator's tracing stops on this bench with an internal error, so no VCD or SAIF is written and the counter stands
in for it::

   %Error: Internal Error: tb/rnm_cluster_tb.sv:1866:7: ../V3Localize.cpp:210: AstVarRef not under function

OpenSTA seeds activity only at inputs and register outputs, and the first cluster run left every net behind a memory
or lane output without activity::

   activity: 73499 of 88037 pins from the simulation (83.5 %)
   only 83.5 % of the pins have activity from build/checks_ir/rnm_cluster/counts.txt

The power session now reads the two macros' Liberty without timing groups, so their outputs become roots, and 99.3 %
of the pins take the simulated activity. Each program memory adds 5 mW and each lane the power of the lane's own
sustained run, as the sign-off check counts a hardened block.

The flow was checked against the sign-off command on the lane's routed database of 02:53 by counting the power
virus's own window (163,941.550 to 164,182.015 ns) with the same simulation binary:

============================== ========== ========== ==========
lane, power virus              power      VDD worst  VSS worst
============================== ========== ========== ==========
sign-off check ``power,ir``    14.015 mW  2.464 mV   2.637 mV
own flow                       14.046 mW  2.46 mV    2.65 mV
============================== ========== ========== ==========

Results on lane route 4 and cluster route 4
-------------------------------------------

The maps in ``runs/`` are now those of lane route 4 and cluster route 4 (``make ir-maps-lane`` and
``make ir-maps-cluster``), and the figures below replace the ones that follow for those databases:

=========== =========== ======== ======== ======== ============================================
level       workload    power    VDD      VSS      worst place
=========== =========== ======== ======== ======== ============================================
rnm_lane    power virus 13.2 mW  1.662 mV 1.799 mV ``clkbuf_4_3_0_clk_regs`` at (47.5, 21.6) um
rnm_lane    sustained   5.90 mW  1.395 mV 1.496 mV ``clkbuf_1_0__f_clk`` at (36.9, 32.9) um
rnm_cluster power virus 182.8 mW 9.738 mV 8.479 mV the supply nodes of ``u_lane_4`` and ``u_lane_2``
rnm_cluster sustained   117.8 mW 6.042 mV 5.619 mV ``u_pmem_4`` and ``u_pmem_1``
=========== =========== ======== ======== ======== ============================================

Each passes its level's share. The hot spots and what cleared them are in runs/hot_spots.rst, and the stacked drop
of both levels in runs/rnm_cluster_signoff_4.rst.

Results of the earlier databases
--------------------------------

The lane's routed database was rebuilt during this work, so both versions are listed, newest first. The lane's
database is named by the first eight digits of its SHA-256.

=========== =========== ============================================ ======== ======= ======= ======
level       workload    database and run                             power    VDD     VSS     result
=========== =========== ============================================ ======== ======= ======= ======
rnm_lane    power virus ``final.odb`` 05:16 (``06bcc72f``), full     13.2 mW  2.03 mV 2.42 mV pass
                        sign-off run in ``build/signoff/rnm_lane``
rnm_lane    sustained   ``final.odb`` 05:16, own flow                5.88 mW  1.41 mV 1.93 mV pass
rnm_lane    power virus ``final.odb`` 02:53 (``a3435da9``),          14.0 mW  2.46 mV 2.64 mV FAIL
                        ``--only power,ir``
rnm_lane    sustained   ``final.odb`` 02:53, own flow                6.45 mW  1.70 mV 1.88 mV pass
rnm_lane    sustained   ``6_repair.odb`` (placed), own flow          4.16 mW  1.86 mV 1.61 mV pass
rnm_cluster power virus ``6_final.odb`` (routed), full sign-off     183.8 mW 9.76 mV 8.50 mV pass
                        run in ``build/signoff/rnm_cluster``
rnm_cluster sustained   ``6_final.odb`` (routed), own flow           118.5 mW 6.05 mV 5.68 mV pass
rnm_cluster sustained   ``4_2_timing.odb`` (clock tree), own flow    119.4 mW 5.95 mV 5.54 mV pass
rnm_cluster sustained   ``3_place.odb`` (placed), own flow           118.3 mW 5.93 mV 5.51 mV pass
=========== =========== ============================================ ======== ======= ======= ======

On the current lane the worst power-virus drop is 2.42 mV (0.384 %) on VSS, within the 0.4 % share, and 3.02 mV at
1.25 times the power. The earlier lane failed its share on VSS. The run was
``signoff run signoff/rnm_lane.toml --only power,ir -j 2 --out build/checks_ir/so_lane_pv``, which reported::

   FAIL  ir           1 of 2 items passed, 2015 s
           fail drop/VSS: 0.41857 % (at most 0.4), 2.64 mV at u_decode/slot_q[54]$_DFF_P_ (96.255, 1.62)

The cluster figures rest on copies of the cluster's unrouted databases (placement of 01:59 and clock tree of 04:26,
parasitics estimated from placement) and on the lane abstract in ``build/rnm_cluster/lane``, so they are estimates.
Of the 119.4 mW, the memories take about 64 mW (24 mW from their Liberty and 40 mW added), the lanes 47.0 mW (eight
times the lane's 5.88 mW), the top's clock tree 5.8 mW and its other cells 2.6 mW. The cluster's power-virus map needs
the routed cluster (``build/rnm_cluster/final/6_final.odb``) and its sign-off run, neither of which existed when
these maps were made.

On the routed cluster of cluster route 3 (``make ir-maps-cluster``), the power-virus drop is the sign-off run's: 9.76 mV
(1.55 %) on VDD and 8.50 mV (1.35 %) on VSS, with the power 25 % over, within the cluster's 2 % limit. Both worst
points sit at a lane's supply node (``u_lane_4`` for VDD, ``u_lane_2`` for VSS), where the analysis draws the lane's
whole current. The sustained drop on the routed cluster is 6.05 mV on VDD at ``u_pmem_4`` and 5.68 mV on VSS at the
root buffer of the ``hclk`` tree.

Maps: ``runs/ir_rnm_lane_power_virus.png`` and ``runs/ir_rnm_lane_sustained.png`` (lane of 05:16),
``runs/ir_rnm_cluster_power_virus.png`` and ``runs/ir_rnm_cluster_sustained.png`` (routed cluster, route 3).

Hot spots
---------

Nothing in the grid was changed for these maps. The grid and clock tree scripts belong to the lane and cluster flows,
and each fix below still has to be run through the sign-off check.

=============================== ============================================ ===================================
hot spot                        cells within 3 um                            what would clear it
=============================== ============================================ ===================================
lane clock buffer               ``clkbuf_4_14_0_clk_regs`` among             keep the tree's buffers off the
``clkbuf_4_14_0_clk_regs``,     ``multiply[3].u_multiplier`` (51) and        multiplier rows (a placement
(95.2, 58.3): worst of the      ``multiply[2].u_multiplier/u_compress`` (39) blockage there for the tree), or add
current lane, 2.42 mV VSS                                                    a local M5 strap over the column
(virus), 1.93 mV (sustained)
lane clock buffer               ``clkbuf_leaf_112_clk_regs`` with            as above
``clkbuf_leaf_112_clk_regs``,   ``multiply[0].u_multiplier`` (43) and
(57.7, 36.5): 2.03 mV VDD       ``u_state_file`` (32)
(virus)
lane south edge, y below 4 um:  hold buffers (72 to 97), ``u_decode`` input  an M6 VSS strap along the south core
2.64 mV VSS at (96.3, 1.6) on   registers, ``u_state_file``, clock buffers   edge, mirrored at the north edge to
the lane of 02:53, 2.29 mV at   ``clkbuf_4_*_0_u_decode``                    keep the grid symmetric, or M5
(95.8, 2.7) on the lane of                                                   straps at half pitch in the lowest
05:16                                                                        5.4 um
cluster spine, memory pins at   ``u_pmem_4``, ``u_pmem_5``, ``u_pmem_2``     more M5 straps and M4 to M5 vias
y 124 um: 5.95 mV VDD,                                                       over the memory pin edge; 2.0 %
5.54 mV VSS (sustained)                                                      still holds with margin
=============================== ============================================ ===================================

The lane's south band is its pin edge. There every instruction bit toggles each cycle under the power virus, and
the input registers and their hold buffers sit densest. The nearest VSS M6 strap is at y = 4.59 um, so their current
runs in the 18 nm M1 and M2 rails to M5 straps 5.4 um apart. The band fell from 2.64 to 2.29 mV between the two lane
databases, and this record does not tell which change of the lane flow lowered it.

Checks that fail
----------------

Each script was run on a bad input once:

======================================================= =============================================================
input                                                   output, exit status
======================================================= =============================================================
``ir_map.py`` on the sign-off VSS file, line 5,001      ``IR ERROR build/checks_ir/bad/VSS.voltage.csv:5001: 4 fields``
cut to four fields                                      ``where 6 are expected``, 2
``ir_map.py`` on a missing file                         ``IR ERROR build/checks_ir/bad/missing.voltage.csv: no such``
                                                        ``file``, 2
``ir_map.py`` on the lane's power-virus files           ``VSS worst 2.637 mV (0.419 %) ... above the limit of 0.4 %``
                                                        and ``IR FAIL``, 1
``ir_sustained.tcl`` on a counts file cut after         ``build/checks_ir/bad/counts.txt gives '  ' where n20000 is``
20,000 lines                                            ``expected``, 1
``make build/checks_ir/rnm_lane/netlist.v`` with        ``sha256sum: build/rnm_lane/none.odb: No such file or``
``IR_ODB_rnm_lane=build/rnm_lane/none.odb``             ``directory``, 2
======================================================= =============================================================

Not checked
-----------

The sustained activity comes from a zero-delay simulation, so glitch power is left out, as in the sign-off check.
A lane in the cluster analysis draws its whole current at the node of its supply pin, so the drop at that node is the
solver's lumped figure. The cluster maps have not been made on a routed cluster, and the combined drop of both levels
at 1.25 times the power-virus power is not known until they are.

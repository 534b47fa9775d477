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

Results of release 1.0
----------------------

The maps in ``runs/`` are those of the release run (``own-checks-ir`` in ``make signoff``, runs/release_1_0.rst), on
the released lane (lane route 4) and cluster (cluster route 8):

=========== =========== ======== ======== ======== ============================================
level       workload    power    VDD      VSS      worst place
=========== =========== ======== ======== ======== ============================================
rnm_lane    power virus 13.2 mW  1.662 mV 1.799 mV ``clkbuf_4_3_0_clk_regs`` at (47.5, 21.6) um
rnm_lane    sustained   5.90 mW  1.395 mV 1.496 mV ``clkbuf_1_0__f_clk`` at (36.9, 32.9) um
rnm_cluster power virus 182.8 mW 9.738 mV 8.479 mV the supply nodes of ``u_lane_4`` and ``u_lane_2``
rnm_cluster sustained   117.9 mW 6.043 mV 5.619 mV ``u_pmem_4`` and ``u_pmem_1``
=========== =========== ======== ======== ======== ============================================

Each passes its level's share. The lane's figures equal those of lane route 4's own runs, and the cluster's
power-virus figures those of cluster routes 4 to 6, since the grid and the lanes did not change. The hot spots, what
cleared them and the stacked drop of both levels are in runs/hot_spots.rst.

Maps: ``runs/ir_rnm_lane_power_virus.png``, ``runs/ir_rnm_lane_sustained.png``,
``runs/ir_rnm_cluster_power_virus.png`` and ``runs/ir_rnm_cluster_sustained.png``.

The maps and figures of earlier databases are in this file's history.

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
solver's lumped figure, and the stacked drop adds the two levels' worst points wherever they lie.

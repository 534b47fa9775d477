Scan shift, four-state reset and coverage
=========================================

Three of the project's own checks are simulations that the sign-off command doesn't make: a shift through every scan
chain of each level's netlist, a four-state simulation of the cluster's RTL through both resets, and the coverage
figures that CI is to hold from RTL freeze on. ``make own-checks-sim`` runs the first two (targets
``scan-shift-lane``, ``scan-shift-cluster`` and ``reset-x``), and ``signoff run ... --only coverage`` gives the third.

Scan shift
----------

``scripts/scan_shift.py`` writes the netlist of a level's database with ``write_verilog`` and traces every chain back
from ``scan_out[k]`` to ``scan_in[k]`` through buffers, inverters, lockup latches and, at the cluster, the lanes'
own chains. The trace gives each chain's flops, lockup latches and inversions. It also checks that every flop on chain
*k* is clocked from ``clk`` (``hclk`` for chain 8), that a lockup latch sits in front of every lane that is not fed
straight from ``scan_in``, that every chain passes through all eight lanes, and that every sequential cell of the
netlist lies on exactly one chain. A chain list from the lane flow, when given, must agree with the trace.

Verilator then shifts a random pattern with a 0011 mark every 64 bits through all chains at once, with
``scan_en`` and ``test_mode`` high and both clocks at the 10 ns shift period. The pattern is as long as every scan flop
of the level plus 320 bits, so any chain that the netlist could hold is found. Each chain's length is the one delay,
with either polarity, at which the pattern reappears in every later bit at ``scan_out``. A lockup latch adds no cycle,
so the measured length must equal the traced flop count, and the measured inversion the parity of the traced flops and
inverters. Cell models come from the kit's Liberty (SS, three thresholds) through Yosys ``read_liberty``, which leaves
out the clock gate, so ``tb/ICGx1_ASAP7_75t_R.sv`` is the project's own model of that cell. The C++ is built without
optimization, which took the lane's build from 122 s to 72 s in one trial with no change in the 1.2 s run.

The routed databases were not yet written, so the check ran on the newest finished ones, copied first: the lane after
clock tree synthesis (``build/rnm_lane/7_cts.odb``, chains stitched by the lane flow, with its
``scan_chains.txt``) and the placed cluster (``build/rnm_cluster/place/3_place.odb``), whose eight lanes take that
lane's netlist. Both runs used two threads.

::

   make scan-shift-lane scan-shift-cluster SCAN_LANE_ODB=build/checks_sim/inputs/7_cts.odb \
     SCAN_LANE_CHAINS=build/checks_sim/inputs/scan_chains.txt SCAN_CLUSTER_ODB=build/checks_sim/inputs/cluster_3_place.odb

   rnm_lane: 3957 scan flops, 0 lockup latches, 4277 shift cycles, build 90 s, run 1 s
   scan shift: PASS rnm_lane, 8 chains
   rnm_cluster: 34740 scan flops, 64 lockup latches, 35060 shift cycles, build 359 s, run 126 s
   scan shift: PASS rnm_cluster, 9 chains

===== ========== ===================== ======= ======== ===============
chain lane flops cluster flops         lockups inverted measured length
===== ========== ===================== ======= ======== ===============
0     494        4325 (373 at the top) 8       yes      4325
1     495        4333 (373)            8       yes      4333
2     494        4325 (373)            8       yes      4325
3     495        4333 (373)            8       yes      4333
4     495        4333 (373)            8       yes      4333
5     494        4325 (373)            8       yes      4325
6     495        4333 (373)            8       yes      4333
7     495        4338 (378)            8       no       4338
8                95 (``hclk``)         0       yes      95
===== ========== ===================== ======= ======== ===============

The lane's chains measured 494 or 495 flops each, as traced and as the chain list gives. Each cluster chain holds
eight lane chains, its top segment and eight lockup latches, seven between lanes and one after the top segment. The
64 lockup latches (59 ``DLLx1`` and 5 that repair resized to ``DLLx2``) and all 34,740 scan flops (3,084 at the top
and 3,957 in each lane) lie on the nine chains. The two targets took 9 min 55 s together, most of it in the
Verilator builds.

Each check was seen to fail on a broken copy of a netlist:

======================================== ============================================================== ====
broken copy                              result                                                         time
======================================== ============================================================== ====
lane, first flop of chain 2 bypassed     ``FAIL: rnm_lane: 1 sequential cells on no chain``             6 s
lane, ``SE`` of a chain 5 flop tied low  ``chain 5: 0 alignments of the pattern at scan_out in 4277     86 s
                                         cycles``, the other chains as traced,
                                         ``FAIL: rnm_lane: 1 of 8 chains do not shift``
cluster, ``scan_lockup_3_2`` bypassed    ``FAIL: rnm_cluster chain 3: u_lane_3 is fed by rnm_lane       8 s
                                         u_lane_2, not a lockup latch``
missing database                         ``FAIL: missing input build/rnm_lane/final.odb``               4 s
======================================== ============================================================== ====

The broken lanes were copies of a scratch stitching of ``build/rnm_lane/4_scan.odb`` in name order, which also served
to build the check before the lane flow stitched its chains.

Four-state reset
----------------

``scripts/reset_x.sh`` builds the cluster's RTL (the files that ``design.json`` lists), the project's model of the
program memory and ``tb/reset_x_tb.sv`` with Icarus Verilog 13.0. Nothing has an initial value, so every register and
memory word starts unknown. ``clk`` runs at 943 ps and ``hclk`` at 2.0 ns. Each reset is asserted just after an edge
of its clock and is sampled low at exactly its minimum length from the interface specification (Resets), that is 8
``clk`` edges for ``rst_n`` and 2 ``hclk`` edges for ``hresetn``. Four orders are run, so that each domain can leave
reset while the other is still unknown or in reset.

=========== ================= =================== ==============================================
case        ``rst_n`` starts  ``hresetn`` starts  order
=========== ================= =================== ==============================================
together    at 0              at 0                both from the first edges, ``hresetn`` ends first
host_last   at 0              at 5 ns             ``hresetn`` spans the end of ``rst_n``
core_inside at 3 ns           at 0                ``rst_n`` starts inside ``hresetn``
apart       at 0              at 9 ns             ``hresetn`` starts after ``rst_n`` has ended
=========== ================= =================== ==============================================

After reset the testbench reads ``STATUS`` in the first ``hclk`` cycle after ``hresetn`` (an ERROR while the core
domain is seen in reset), writes a line of zeros (no-ops) into every program memory, starts one step, waits for
``step_done``, and reads ``STATUS``, ``STEPS``, ``XBAR0`` after a write, lane 0's comparator outputs, an unwritten state
entry and an unwritten program memory word. Every output is sampled at the falling edge of its clock from the end of
its own domain's reset, and any unknown or floating bit fails the run. The control outputs are those that end a
transfer or a step or drive the fabric's logic, and each is cleared by a reset.

========================== ======= ======================================================================================
output                     class   checked
========================== ======= ======================================================================================
``ahb_hreadyout``          control every ``hclk`` cycle
``ahb_hresp``              control every ``hclk`` cycle
``ahb_hrdata``             data    every ``hclk`` cycle but the one that completes an OKAY read of a program memory word
                                   or a state entry, which are never reset. The interface specification (AHB-Lite
                                   slave) gives zero in every other cycle.
``step_done``              control every ``clk`` cycle
``bool_out``               control every ``clk`` cycle
``scan_out``               test    not checked. Only a tester reads it, the RTL ties it low, and in a netlist it shows
                                   the last flop of a chain, which may hold a state entry that is never reset.
``export_valid`` of a lane control every ``clk`` cycle, in all eight lanes
``bool_out`` of a lane     control every ``clk`` cycle, in all eight lanes
``export_data`` of a lane  data    not checked, since it is read only with ``export_valid``
``cfg_rdata`` of a lane    data    not checked, since it holds the last read, which can be a state entry
========================== ======= ======================================================================================

::

   make reset-x

   case          core_start_ps  host_start_ps  seconds  result
   together                  0              0        7  pass
   host_last                 0           5000       10  pass
   core_inside            3000              0        8  pass
   apart                     0           9000        9  pass
   reset x: PASS, 4 reset orders

The whole target took 43 s. The step ended 17 cycles after ``step_start``, ``STEPS`` read 1, and the two unwritten
words read unknown in their completing cycle only. A scratch copy of the RTL in which ``rst_n`` no longer clears
``step_done`` (``step_done <= step_done``) failed every case::

   RESET_X_ROOT=build/checks_sim/xvariant scripts/reset_x.sh build/checks_sim/reset_x_bad

   together                  0              0        7  FAIL
                   8487 step_done is unknown: x
                   9430 step_done is unknown: x
                  10373 step_done is unknown: x
   RESET X FAIL: 3 unknown samples or stuck transfers
   ...
   reset x: FAIL: a control output is unknown after reset (logs in build/checks_sim/reset_x_bad)

In one draft of the testbench, Icarus took an ``if ($isunknown(...))`` branch at one time step on a value that it
printed as known in the same statement. The test is now written as a reduction compared with ``1'bx``, which gave no
such report.

Coverage
--------

``signoff run signoff/rnm_cluster.toml --only coverage -j 2 --out build/checks_sim/so_cov`` passed in 2 min 30 s
(147 s for the check), and the same for ``signoff/rnm_lane.toml`` in 132 s.

=========== ================== ===================== ==========
level       lines              branches              check time
=========== ================== ===================== ==========
rnm_cluster 100 % (478 of 478) 99.487 % (194 of 195) 147 s
rnm_lane    100 % (241 of 241) 100 % (91 of 91)      130 s
=========== ================== ===================== ==========

::

   PASS  coverage     3 of 3 items passed, 147 s
   branches 99.487 % (at least 90), 194 of 195 covered; not rtl/core_access.sv:135 (else)

The branch left is ``core_access`` staying in ``WAIT_LOW`` because the request is still seen high when the core
domain leaves reset. It cannot be reached with ``rst_n`` at its minimum length or longer. Counted from the first edge
at which ``rst_n`` is low, the core's reset falls one ``clk`` period later, the hclk side sees it and drops the request
within 6 ns more, and the request is seen low in the core domain two ``clk`` periods after that, at most 8.8 ns in all.
The core evaluates ``WAIT_LOW`` first at the edge 10 ``clk`` periods (9.4 ns) after the first one, because the reset
lasts 8 edges and passes through two registers. A copy of the bench with the ``rst_n`` sweep widened from -2 to -6
clock edges ahead of the transfer left the same branch uncovered. The cluster's coverage run also covers the lane's
RTL, so one run in CI serves both levels.

Open items
----------

* Both scan checks have since run on the routed databases that the sign-off configurations name: the lane's
  ``final.odb`` (8 of 8 chains) and the cluster's ``final/6_final.odb`` after ECO 1 (9 of 9 chains, 64 lockup
  latches), by ``make scan-shift-cluster reset-x`` and in ``make signoff`` (runs/make_signoff_1.rst, on route 3).
* The scan check is a zero-delay shift. Hold on the shift paths and the lockup latches' half cycle are left to timing
  sign-off in the scan shift mode, and capture is not simulated.
* The reset check covers the RTL only. The four-state behaviour of the netlists is not simulated.

Hot spots
=========

A hot spot is a place where the static drop under the power-virus workload comes near a level's share of the limit:
0.4 % (2.52 mV) for the lane and 2.0 % (12.6 mV) for the cluster, at the unscaled power. The lane's figures below are
the sign-off command's own (check ``ir``), within 3 um of each place, on the lane of route 3 (before) and route 4
(after, runs/rnm_lane_route_4.rst), both fed at the cluster's M7 landing points. Lane route 4 is the released lane,
and the release run read the same after figures (runs/release_1_0.rst).

Lane
----

=============================== ============================ ============== ============== ==========================
place                           what drew the current        before         after          what cleared it
=============================== ============================ ============== ============== ==========================
multiplier columns,             multiply[2] and [3] arrays,  2.42 mV VSS    0.95 mV VSS,   a second M5 pair over the
(95.2, 58.3) um                 the upper tree buffer        (0.384 %)      0.92 mV VDD    multipliers and
                                ``clkbuf_4_14_0_clk_regs``                                 accumulators; upper tree
                                among them                                                 buffers moved out of the
                                                                                           arrays
multiplier 0 lower edge,        multiply[0] and the leaf     2.03 mV VDD    1.26 mV VDD,   the same pair, reaching
(57.7, 36.5) um                 buffer                                      1.15 mV VSS    2.7 um past the array
                                ``clkbuf_leaf_112_clk_regs``
south band (pin edge),          port buffers, decoder input  2.29 mV VSS    1.17 mV VSS,   a second M5 pair in the
(96.3, 1.6) um                  registers, their hold                       0.93 mV VDD    lowest 9 um of the core
                                buffers and the decoder's
                                clock gate tree
=============================== ============================ ============== ============== ==========================

After route 4 the lane's worst point is the upper tree buffer ``clkbuf_4_3_0_clk_regs`` among the comparators
(110 cells of ``u_compare`` within 3 um) at (47.5, 21.6) um, below the multipliers and beside the state file: 1.80 mV
(0.286 %) on VSS and 1.66 mV on VDD, 0.72 mV under the lane's share. The second is the decoder's clock buffer in the
south band at (16.4, 2.2) um, 1.69 mV on VSS, west of the old spot and inside the band's added straps. No straps were
added over the state file and the comparators beside it, because the state file's read ports fan up into the
multipliers on M5 and M6 there.

The two tree buffers named in the first row are the same tree positions in both builds; in route 4 they stand at
(71.4, 65.1) and (106.8, 7.8) um, where they read 1.05 and 1.17 mV on VDD.

The straps were chosen on the clock-tree database of route 4, with the power virus's own activity counted by the
project's IR flow (``scripts/ir_sustained.tcl`` on the bench's ``power_virus`` window, 12.8 mW): without the added
pairs the drop was 1.97 mV on VDD and 2.50 mV on VSS (0.40 %, at the decoder's clock buffer in the south band), and
with them 1.75 and 1.80 mV. A second M5 pair over the whole lane, tried on the placed database with a uniform
activity, lowered the worst drop by the same 40 % but takes M5 tracks over the state file as well.

Cluster
-------

The cluster's worst power-virus points are the lanes' M7 landing points, not the spine. In the release run the
sign-off command reads 9.74 mV on VDD at ``u_lane_4`` (65.853, 42.39) um and 8.48 mV on VSS at ``u_lane_2``
(293.949, 206.01) um, 1.55 % and 1.35 % against the cluster's 2 % share, the same figures as on cluster routes 4 to 6,
since the lanes and memories draw 170.3 of the 182.8 mW and the grid did not change (runs/release_1_0.rst).

The spine's memory pin edge is the worst place of the sustained workload: 6.04 mV on VDD at ``u_pmem_4`` and
5.62 mV on VSS at ``u_pmem_1`` in the release run (5.95 and 5.54 mV on the placed cluster of route 3). Its grid is
the project's own (M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 over the lanes' strap points, M8 and M9 to the
bumps), not the platform's, and the spot stands at under half the cluster's share, so no local strap was added.

Stacked drop
------------

Added at the lane's supply node and scaled to 1.25 times the workload's power, the two levels' worst drops of the
release run reach:

=========== ==== ===================================== ======
workload    rail (lane + cluster) x 1.25                  limit
=========== ==== ===================================== ======
power virus VDD  (1.662 + 9.738) mV x 1.25 = 14.25 mV  19 mV
power virus VSS  (1.799 + 8.479) mV x 1.25 = 12.85 mV  19 mV
sustained   VDD  (1.395 + 6.043) mV x 1.25 = 9.30 mV   19 mV
sustained   VSS  (1.496 + 5.619) mV x 1.25 = 8.89 mV   19 mV
=========== ==== ===================================== ======

The power-virus figures are the sign-off command's at both levels and the sustained ones the project's IR flow
(runs/own_checks_ir.rst). The two worst points lie in different places, so the sum is an upper bound.

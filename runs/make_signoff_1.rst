make signoff 1: every level from a clean checkout
=================================================

``make signoff`` ran once end to end on a fresh clone of commit 596a073, with an empty build folder and no other
files, on 15 cores shared with other runs. It took the lane from its RTL through the flow, the lane's sign-off and
views, the cluster from its RTL to GDS, the cluster's sign-off and the project's own checks, and wrote each step's
status to ``build/signoff/steps.txt``. At that commit the cluster flow had no ECO stage, so the cluster came out as
cluster route 3 did (runs/rnm_cluster_route_3.rst).

==================== ====== ===================== ===================== =============================================
step                 status start (UTC)           end (UTC)             result
==================== ====== ===================== ===================== =============================================
lane-route           0      15:20:02              16:46:41              routed, 0 router violations
lane-views           0      16:46:41              16:51:21              LEF, Liberty, netlist, SPEF, SDC per corner
signoff-lane         0      16:46:41              17:22:11              SIGNOFF PASS rnm_lane, 26 passed
cluster-gds          0      16:51:21              18:09:25              setup -16.7 ps, hold +5.2 ps on the flow's
                                                                        extraction
own-checks-sim       0      18:09:25              18:20:01              scan shift through every chain at both
                                                                        levels, reset with no unknown control output
own-checks-ir        2      18:09:25              18:29:58              failed: see below
signoff-cluster      0      18:09:25              19:19:39              SIGNOFF OPEN rnm_cluster, 23 passed, every
                                                                        failure on the pending list
own-checks-physical  2      19:19:39              19:56:23              failed: flat SS skew 104.8 ps and flat func
                                                                        setup -18.8 ps, as on route 3; SLVT,
                                                                        utilization, channels, the lane's tree, flat
                                                                        hold and scan shift timing pass
==================== ====== ===================== ===================== =============================================

``signoff-lane`` and ``signoff-cluster`` exit 0 for PASS and OPEN alike, so the step's status alone does not say
that a level is signed off: the verdicts above come from the logs in ``build/signoff/logs``.

The lane came out identical to lane route 3: its final DEF and netlist have the same checksums as those of the build
that was signed off, so the lane flow repeats exactly at 8 threads. The cluster's flow extraction gave the same
setup (-16.7 ps at ``u_pmem_7.write_line[80]``) as route 3. ``lock`` was not applicable in this run because the
clone had no copy of the locked limits' source beside it, so the lane passed 26 checks against 27 in the project's
own tree.

Faults found
------------

``own-checks-ir`` failed on the cluster: the session that writes the sustained workload's netlist read the memory
and lane Liberty without timing groups before make had written them, because the netlist rule did not name them as
prerequisites::

   Error: ir_sustained.tcl, 9 cannot read file build/checks_ir/rnm_cluster/fakeram_256x128.lib.

In a build folder that already held them this never showed. The power-virus maps also read the sign-off runs'
voltages, so the step must follow both sign-off runs, while the first version of the target ran it beside the
cluster's sign-off. Both dependencies are fixed in ``scripts/ir.mk`` and ``flow/signoff.mk``.

The run ended at 19:56 with ``make: *** [flow/signoff.mk:41: signoff] Error 1``, since two steps failed. Each
figure above agrees with the one that the same steps gave on the project's own build folder for route 3
(runs/rnm_cluster_route_3.rst, runs/own_checks_physical.rst). Cluster route 3's misses are what the ECO stage
addresses (runs/rnm_cluster_eco_1.rst); ``make signoff`` has not been run end to end again since that stage was
added.

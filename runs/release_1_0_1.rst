Release 1.0.1, first release run
================================

Release 1.0.1 corrects the hand-off views of release 1.0 and re-signs both levels. Its first release run took commit
1241d09 from a clean clone into an empty build folder and ran ``make signoff``, with ``signoff run
signoff/rnm_lane.toml --release`` beside it once the lane was routed. The lane was signed off. The cluster's flow was
stopped in its global-route stage, whose setup repair ended at -391.7 ps, so no cluster sign-off, own check or view
target ran, and release 1.0.1 is not made. Release 1.0 (commit 280eccd, runs/release_1_0.rst) stays the signed-off
release.

Steps
-----

======================= ====== ====================== ======================= ================================
step                    status start (UTC)            end (UTC)               verdict
======================= ====== ====================== ======================= ================================
lane-route              0      2026-12-25 02:28:59    03:23:31                
lane-views              0      03:23:31               03:26:07                
signoff-lane            0      03:23:31               03:48:20                SIGNOFF PASS (27 passed)
lane ``--release``      0      03:29                  03:53                   SIGNOFF PASS (28 passed)
cluster-gds             --     03:26:07               stopped near 04:34      
======================= ====== ====================== ======================= ================================

The cluster's stages up to the clock-tree trim took about 14 minutes together. The global-route stage then spent 18
minutes in its first global route, against 2 minutes 49 seconds in release 1.0, and was stopped in its hold repair
after 54 minutes. The whole-run lane verdict lists ``record`` as not applicable, since ``--record`` wrote
runs/signoff.csv (the lane's rows there come from this run).

Lane
----

The lane's flow inputs are those of release 1.0 apart from a comment, and every sign-off figure came out the same,
except in ``scan_shift``, which now times ``scan_en``.

=========================== ======================= =======================
figure                      release 1.0             1.0.1, first run
=========================== ======================= =======================
setup at SS, ``func``       +15.7 ps                +15.7 ps
hold at FF (TT, SS)         +10.6 ps (+18.6, +29.2) +10.6 ps (+18.6, +29.2)
setup at SS, ``scan_shift`` ``scan_en`` held        +4,474.5 ps
timed endpoints             16,130                  20,087
exceptions                  4                       3
worst data slew at SS       196.9 ps                196.9 ps
clock slew at TT            29.5 ps                 29.5 ps
drop under the power virus  1.80 mV, 13.2 mW        1.80 mV, 13.2 mW
router violations, DRC      0, pass                 0, pass
=========================== ======================= =======================

The lane's views of this run annotate every driven net: the extraction session now gives each port that drives no
cell (``instr[127:118]``) a wire over its pin shape, and ``write_spef`` wrote 31,326 nets against 31,316 before.

Cluster
-------

============================= =========== =======================================
global-route stage            release 1.0 1.0.1, first run
============================= =========== =======================================
nets routed                   31,954      32,349
total wirelength              708,747 um  794,399 um
overflow iterations           10          27
first global route            2 min 49 s  18 min 0 s
buffers from the slew repair  213         1,354
setup before the setup repair -45.7 ps    -535.2 ps
setup after it                +10.4 ps    -391.7 ps (``u_lane_2/scan_in[5]``)
hold before the hold repair   -34.3 ps    -420.4 ps (``u_bool.lane_bool_in[18]``)
============================= =========== =======================================

The slew repair now works to 200 ps instead of 225 ps, which accounts for part of its buffers, but routes 9 and 10
had lost as much with the old slew margin (runs/rnm_cluster_route_9.rst). Placement HPWL after the clock tree's repair
is 573,757 um against 572,453 um, and the clock reached the lanes' pins and the Boolean strip's registers within 8 ps
of release 1.0's arrivals there. The hold buffers of the clock-tree stage were 4,258 against 3,984.

Three stage runs after the stop narrow it down:

=============================================================== =============== ============ ===========
input of the global-route stage                                 wirelength      iterations   setup after
=============================================================== =============== ============ ===========
release 1.0's trim database, new lane views, new stage script   708,747 um      10           +10.2 ps
this run's trim database, release 1.0's lane views              (stopped)       21 or more
release 1.0's placement, new lane views from the clock tree on  (stopped)       21 or more
=============================================================== =============== ============ ===========

With release 1.0's database the new views and the 200 ps slew target route and repair as release 1.0 did, so the
loss is made before the global route, in the clock-tree and hold stages that the new views feed. Those stages added
4,856 hold buffers on release 1.0's placement (hold -29.6 ns in all before repair, against -21.6 ns in release 1.0),
4,777 in route 9 and 4,258 in this run, against 3,984. The lane views' hold arcs moved with the clock slew at the
pin. That the extra hold buffers crowd the channels is likely but not shown.

What else was checked
---------------------

These ran on release 1.0's databases and views, not on a 1.0.1 build:

- ``make views-check`` with the new steps, on a copy of release 1.0's views: 20 of 27 steps passed, and the
  annotation steps of both levels and the SS clock model failed, as they should. With the lane's SPEF written again
  and a full-outline LEF, 23 of 27 passed; the cluster's annotation steps then passed once its SPEF was written with
  the same port wires, in a scratch extraction.
- The cluster's Liberty writer, on release 1.0's layout and lane views, gives ``clk`` a ``min_clock_tree_path`` of
  389.2/413.3 ps and a ``max_clock_tree_path`` of 498.1/531.1 ps (rise/fall) at SS, against 267.6/285.1 ps before.
  The flat arrivals from the views are 389.2 to 507.0 ps (rise) and 413.3 to 541.7 ps (fall), so with the lane view
  of release 1.0 the fall maximum is 10.6 ps short; the new lane view adds about 9 ps to the lane's own tree.
- ``make check-boundary-paths``: 20 of 20 paths more than 3 ps apart with release 1.0's lane view (up to 12.0 ps),
  within 2.5 ps with the new one (runs/rnm_cluster_boundary_1.rst).
- The cluster floorplan, scan and layer check passed on release 1.0's routed cluster, and failed on each of twelve
  edited databases and settings (a lane turned to R0, a memory in another's halo, a lane off its grid, pins moved, a
  chain opened, a lockup latch removed, a signal wire on M8 and others).
- ``scan_en`` timed in the cluster's ``scan_shift`` mode, on release 1.0's cluster (``signoff run --only timing``):
  see signoff/pending for the three constraint sets and their failures.
- An ECO trial on release 1.0's detailed route with the 225 ps slew target: the ECO ended with 0 router violations
  after its repeat, and after the threshold swap 8 pins stood at 226 to 239 ps, three of them on one lane export pin
  (``u_lane_1/export_data[34]``, fanout 4), which sizing at the cluster cannot fix. This led to the 200 ps target of the
  global-route stage.
- CI (``.ci/run`` with an empty HOME) passed on commit 1241d09 in 20 minutes 30 seconds, with the release run on the
  same machine, and on commit 3427301 in 20 minutes 18 seconds.

Not done
--------

The cluster's sign-off, the own checks, the views and ``views-check`` of a 1.0.1 build, the cluster's ``--release``
run and the A1 to A9 figures that rest on them are still to come, with the global-route loss found and fixed first.

Cluster ECO 1: repair on the routed database
============================================

Cluster route 3 left setup at -16.7 ps on 11 endpoints, 47 pins over their slew limit at SS, 8 lockup latch clock
pins over the 60 ps clock slew limit at TT, one router short on M6 and a flat clock skew of 104.8 ps
(runs/rnm_cluster_route_3.rst). A scripted ECO stage between detailed routing and fill now repairs these on the
routed database: ``flow/cluster/extract.tcl`` extracts ``5_2_route.odb`` in a session of its own, and
``flow/cluster/eco.tcl`` reads that extraction for both timing corners, edits, legalizes the changed cells only,
routes the changed nets again and writes ``route/5_3_eco.odb``, which ``flow/cluster/finish.tcl`` fills and streams
(``make cluster-eco``, 6 threads).

The flow's extraction matched sign-off on this database: setup -16.7 ps at the same endpoint
(``u_pmem_7.write_line[80]``, captured 85 ps earlier than its launch register ``u_access.address[3]``) and the same
47 slew pins, worst ``place10727/A`` at 349.5 ps.

Edits
-----

Router shorts
   The one short was ``net12089`` against the east edge of ``u_lane_0``, from the driver ``wire12090`` in the 3.1 um
   channel between two north lanes, 1.1 um from the lane's edge. Routed again in place, the router left the same
   short after 64 iterations. A cell of a shorted net within 3 um of the lane is moved out of the channel into the
   spine, which cleared it.

Wide clock leaves
   Leaf ``net12644`` took six lockup latches and two registers spread over 110 x 60 um, and its far latch
   (``scan_lockup_0_3``) had 116.9 ps of slew at SS. A sink more than 25 um from the driver of a leaf with over
   60 ps of slew moves to the nearest leaf of the same root within 25 um, or else, with the sinks within 20 um of
   it, behind a repeater (``BUFx6f``) halfway from the leaf's driver.

Early registers
   Registers more than 92 ps (with the 5 % late derate) before the lanes' latest flop get a ``BUFx2`` on their clock
   pin. The floor came out at 485.6 ps on the extraction.

Slew, setup and hold
   By sizing only (see below), then hold repair.

Two faults of the first attempts
--------------------------------

``extract_parasitics`` rewrites the routed wires in the database. With the extraction in the same session, the ECO's
detailed route found 414,553 violations at 20 % of its first pass, against 2 for the same database unextracted. The
extraction now runs in a session that saves nothing.

The first complete round repaired slew with ``repair_design`` and setup with the full ``repair_timing``. The resizer
times a net that it creates without any wire (``EST-0027``), so its 23 slew buffers came out undersized once routed.
After fill and extraction setup was -52.5 ps (``u_crossbar.importer[7].channel_register[0].data[0]``, through the
new ``wire17088``, a ``BUFx2`` driving 29.8 fF at 199.8 ps slew) and the worst slew 357.1 ps (``net17080``, 34
loads on a new ``BUFx6f``). Repeaters on leaf ``net12437``, whose latches had 57 ps at SS before, took them to 71 ps.
The round was not signed off. The next one sizes only: a driver of a pin over a slew limit tightened to 300 ps takes
the next larger drive of its kind, in up to four passes, and setup repair runs with ``-skip_buffering
-skip_buffer_removal -skip_gate_cloning``. Only leaves over 60 ps at SS are reworked.

Results
-------

Round 2 (the committed stage)::

   eco: 2 clock sinks moved to nearer leaves, 6 repeaters for the rest
   eco: lanes' latest flop 582.2 ps, floor 485.6 ps, 7 registers on 2 leaves delayed
   eco: 68 drivers upsized for slew, 57 pins left over 300 ps
   [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 13 cells added, 169 nets to route again

After the ECO the threshold swap (``flow/cluster/swap.tcl``, on a new extraction of ``5_3_eco.odb``) took the last
slew pins under 310 ps::

   swap: 10 drivers to a faster threshold, 24 pins left over 310 ps

Detailed routing of the 169 nets ended with 0 violations after 3 iterations (35.7 minutes on 6 threads, beside other
runs). The procedures ``slew_violators`` and ``stronger`` moved from ``eco.tcl`` to ``flow/cluster/slew.tcl`` after
this run, unchanged.

The flow's figures after fill (``6_finish.log``)::

   worst slack max 8.6
   worst slack min 2.9
   clk skew over every flop, lanes at 165.5 to 238.8 ps inside: 88.0 ps, largest insertion 570.3 ps

The whole sign-off run ``signoff run signoff/rnm_cluster.toml -j 6 --record`` (build/signoff/rnm_cluster, 95 minutes
beside other runs) wrote the cluster's 18 figures to runs/signoff.csv::

   SIGNOFF FAIL rnm_cluster (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; open: lvs
   fail pending/setup/func/SS: nothing fails under the pending row rnm_cluster:slack:setup/func/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row rnm_cluster:electrical:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row rnm_cluster:clocks:slew/*: remove the row
   fail pending/rules/Short/M6: nothing fails under the pending row rnm_cluster:routing:rules/Short/M6: remove the row
   fail pending/*: nothing fails under the pending row rnm_cluster:record: remove the row
   figures: ... setup_slack_ns=0.008626 hold_slack_ns=0.001942 ... power_mw=183.8 ...

Every failure is a pending row whose miss is gone, and those rows are removed. The one open item is the ``wells``
tool row. DRC passed (5,704 s), as did IR, mutants, levels and the rest. A whole run with the rows removed has not
been made, so the cluster's verdict on the present pending list is not recorded.

======================================== ============================ ============================
figure                                   route 3 (sign-off)           ECO 1 (sign-off)
======================================== ============================ ============================
setup at SS, hold at FF                  -16.7 ps, +5.2 ps            +8.6 ps, +1.9 ps
pins over the slew limit                 47 at SS, 24 at FF, 3 at TT  0
clock pins over 60 ps at TT              8 (110.3 ps)                 0
router violations                        1                            0
port skew, clk at SS                     44.4 ps (limit 47.15)        33.2 ps
IR drop, power virus                     VDD 1.55 %, VSS 1.35 %       VDD 1.549 %, VSS 1.349 % (own map)
======================================== ============================ ============================

The project's own checks on the same database and run (``make own-checks-physical own-checks-ir``,
``make scan-shift-cluster reset-x``):

- Flat clock at SS: insertion 558.2 ps, skew 98.9 ps (459.3 to 558.2 ps) against 100 ps; at FF 362.1 ps and
  54.0 ps. Both pass; route 3 missed SS skew by 4.8 ps.
- Flat timing: func SS setup fails at -10.3 ps on one endpoint, ``u_bool.lane_bool_in[38]`` from the port
  ``bool_in[38]`` through its hold buffers. The flat SDC takes the port budgets from the mean clock arrival over
  the lanes' registers too, which puts the input delay's reference 18.9 ps later than in the cluster's own run
  (+8.6 ps there). Func FF hold +5.2 ps passes.
- Scan shift through all 9 cluster chains passes on the routed database; reset with no unknown control output
  passes.
- IR maps: power virus VDD 9.756 mV (1.549 %), sustained 6.046 mV (0.960 %), within 2 %.

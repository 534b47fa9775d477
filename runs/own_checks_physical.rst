Own physical checks: SLVT, utilization, channels, clock tree, flat timing and well taps
=======================================================================================

Five targets of the requirements are not measured by the sign-off command, so the project holds them with its own
scripts. A sixth script, ``scripts/check_wells.py``, stood in for the command's n-well check at the cluster while the
two levels placed different tap cells (see below); it was removed once the cluster took the lane's tap cell and the
command's own item passed (runs/rnm_cluster_signoff_4.rst). Each script has a make target, and
``make own-checks-physical`` runs them in turn and fails when any of them fails. A script fails with exit 1 on a violation, and also when an input is missing or can't be read.

=====================  =================================  ==================================================
target                 script                             inputs
=====================  =================================  ==================================================
``check-slvt``         ``scripts/check_slvt.tcl``         ``[files] odb`` of both sign-off configurations
``check-utilization``  ``scripts/check_utilization.tcl``  ``[files] odb`` of ``signoff/rnm_lane.toml``
``check-channels``     ``scripts/check_channels.tcl``     ``[files] odb`` of ``signoff/rnm_cluster.toml``
``check-clock-tree``   ``scripts/check_clock_tree.tcl``   netlists, parasitics and rewritten Liberty of both
                                                          whole sign-off runs (``build/signoff/NAME``)
``flat-timing``        ``scripts/flat_timing.tcl``        the same, and the cluster run's ``report.json``
=====================  =================================  ==================================================

The clock-tree check and flat timing share ``scripts/read_levels.tcl``, which loads one level (or the cluster flat) at one corner in ``sta``.
Every limit is a make variable whose default is the specification's figure, so a tighter value can be given on the
command line. Logs go to ``build/checks_physical``.

What each check counts
----------------------

SLVT share
   Instances whose master ends in ``_SL``, over the standard cells of the level's netlist. Cells without a signal
   pin (taps, fill and decap) are physical only and are left out of the judged share. The share with them is printed
   beside it. Lanes and memories are no standard cells. The flat figure adds the lane's counts once for each placed
   copy and follows from the two levels.

Utilization and outline
   The area of every cell of the lane except fill and decap (the kit's class ``CORE SPACER``) over the core area,
   so logic, taps, the clock tree and repair buffers all count. The target is 58 % within 2 points. The outline's
   width over height must lie within 0.005 of 1.5, which allows for the die snapping to the 0.270 um row and the
   0.054 um site (at most 0.003 at 99 x 66 um).

Channels
   For each side of each lane, the gap to the nearest macro whose span faces it, or else to the die edge. Lanes are
   found by their master, and every placed macro bounds a channel. Each gap must be at most 12 um.

Clock insertion and skew
   The late arrival of the rising ``clk`` edge at every flop and latch clock pin, in functional mode, at SS and at
   FF, with the sign-off run's parasitics. The 5 % derates are taken off, because insertion is a property of the tree
   at that corner. Arrivals count from the clock edge at the ``clk`` port, so the SDC's driving cell is included
   (about 17 ps at SS). Clock gates are not sinks. Memory clock pins and ``hclk`` registers are listed apart and not
   judged. A sink that misses either edge of its clock fails the check. The lane is held to 350 ps and 80 ps. The
   cluster is timed flat, with each lane's netlist and parasitics under its instance, and is held to 595 ps and
   100 ps over all its own and its lanes' registers. Each placed lane's own spread is held to 80 ps as well.

Flat timing
   The cluster's and the lane's final netlists linked flat, the cluster's parasitics read first and the lane's under
   each of ``u_lane_0`` to ``u_lane_7``, and the mode's own SDC with its 5 % derates. Setup is judged at SS and hold
   at FF, one corner a session, in both modes. The script prints WNS, TNS and the failing endpoints, the 20 worst
   endpoints and the worst path, writes the 100 worst paths to ``build/checks_physical/flat``, and prints the
   difference from the figure of the cluster's own run (``setup_slack_MODE_SS_ns`` or ``hold_slack_MODE_FF_ns`` in its
   ``report.json``). Any negative slack fails, as does a missing figure. A register clock pin that misses an edge of
   its clock also fails the session, because it would leave the register out of the figures without a word.

Well taps
   The n-well layer (1/0) of the whole layout, lanes included, is merged, and each merged n-well must touch the
   n-well of a tap cell (any cell named ``TAPCELL*``, at any depth of the hierarchy). The tap's own n-well is used
   rather than its outline, because the outline also covers the substrate half of the row. The check fails on an
   untapped n-well, and also when it finds no n-well or no tap.

   The sign-off command's ``lvs`` item ``wells`` reports 1,064 n-wells without a tap on the cluster. They are the
   133 n-wells of each of the eight lanes (108.81 x 0.27 um, centred on each lane's middle), and each holds the
   lane's own taps, ``TAPCELL_ASAP7_75t_L`` (1,068 in a lane). Counting only the cluster's own tap cell,
   ``TAPCELL_ASAP7_75t_R``, leaves exactly those 1,064 untapped, and the lane's own run passes the same item on the
   same GDS. The item stays open in ``signoff/pending`` as a fault of the command, and this check stands in.

Results on the routed databases
-------------------------------

Taken on lane route 3 and cluster route 3, each with its whole sign-off run (``build/signoff/rnm_lane``,
``build/signoff/rnm_cluster``), by ``make check-slvt check-utilization check-channels check-clock-tree``.

================  ================================================  ==========================================  ======
check             database                                          figure                                      result
================  ================================================  ==========================================  ======
SLVT, lane        ``build/rnm_lane/final.odb``                      20 of 33,020 cells (0.06 %)                 pass
SLVT, cluster     ``build/rnm_cluster/final/6_final.odb``           708 of 29,672 cells (2.39 %)                pass
SLVT, flat        both of the above                                 868 of 293,832 cells (0.30 %)               info
utilization       ``build/rnm_lane/final.odb``                      59.89 % (4,491.2 logic, 31.1 taps,          pass
                                                                    158.3 clock network, over 7,814.7 um2)
outline           ``build/rnm_lane/final.odb``                      110.970 x 73.980 um, ratio 1.5000           pass
channels          ``build/rnm_cluster/final/6_final.odb``           26 channels, widest 11.718 um (east edge)   pass
clock tree, lane  ``build/signoff/rnm_lane``                        SS 263.0 ps, skew 59.7 ps                   pass
                                                                    FF 151.9 ps, skew 37.0 ps                   pass
clock tree,       ``build/signoff/rnm_cluster`` and the lane's run  SS 558.1 ps, skew 104.8 ps                  FAIL
cluster (flat)                                                      FF 362.1 ps, skew 60.9 ps                   pass
================  ================================================  ==========================================  ======

At SS the cluster's latest register is ``u_lane_1/u_config/segment_bank[1].offset_stored[13]`` (558.1 ps) and its
earliest ``u_bool.lane_bool_in[62]`` (453.3 ps), a register of the Boolean strip along the north edge. Each placed
lane's own spread is 59.7 ps at SS, the same in all eight. The skew misses its 100 ps limit by 4.8 ps. The flow's
own figure on its extraction was 94.2 ps over the same registers. The flow counts a lane's flops from its view's
earliest and latest arrival, while this check times the lanes flat, and the earliest register read 453.3 ps here
against 476.0 ps in the flow's figure.

Flat timing (``make flat-timing CHECKS_THREADS=4``) on the same runs:

========================  =========================  ==========================  ======
mode and check            flat                       cluster's own run           result
========================  =========================  ==========================  ======
func, setup at SS         -18.8 ps (TNS -98.7 ps,    -16.7 ps                    FAIL
                          14 endpoints)
func, hold at FF          +5.2 ps                    +5.2 ps                     pass
scan_shift, setup at SS   +256.6 ps                  +256.6 ps                   pass
scan_shift, hold at FF    +5.2 ps                    +5.2 ps                     pass
========================  =========================  ==========================  ======

Flat timing reads 2.1 ps worse than the cluster's run on its setup miss, with three endpoints more, on the paths from
the lanes through the spine that sign-off also names.

After ECO 1
-----------

``make own-checks-physical CHECKS_THREADS=3`` on the cluster after its ECO stage and its whole sign-off run
(runs/rnm_cluster_eco_1.rst) failed on one check. SLVT is 731 of 29,685 cluster cells (2.46 %). The flat clock passes
at SS (558.2 ps, skew 98.9 ps from 459.3 ps) and FF (362.1 ps, 54.0 ps). Flat func setup at SS fails at -10.3 ps on
one input port path (``bool_in[38]`` to ``u_bool.lane_bool_in[38]``), against +8.6 ps in the cluster's own run,
because the flat SDC's port budgets take their reference from the mean clock arrival over the lanes' registers as
well. Flat hold and scan shift timing pass. The well check passes on both GDS files (133 n-wells and 1,068 taps in the
lane, 3,915 n-wells and 21,691 taps in the cluster). The lane's figures are unchanged.

Earlier results (placed cluster)
--------------------------------

The lane's routed database and its whole sign-off run existed when these figures were taken. The cluster was being
rebuilt, so its figures come from its latest detail-placed database, and it has no tree, routing or sign-off run yet.

================  ================================================  =========================================  ======
check             database                                          figure                                     result
================  ================================================  =========================================  ======
SLVT, lane        ``build/rnm_lane/final.odb`` (routed)             144 of 34,730 cells (0.41 %), 0.28 %       pass
                                                                    with taps and fill
SLVT, cluster     ``build/rnm_cluster/place/3_3_detail_place.odb``  0 of 23,954 cells (0.00 %)                 pass
SLVT, flat        both of the above                                 1,152 of 301,794 cells (0.38 %)            info
utilization       ``build/rnm_lane/final.odb`` (routed)             60.75 % (4,553.4 logic, 31.1 taps,         FAIL
                                                                    162.6 clock network, over 7,814.7 um2)
outline           ``build/rnm_lane/final.odb``                      110.970 x 73.980 um, ratio 1.5000          pass
channels          ``build/rnm_cluster/place/3_3_detail_place.odb``  26 channels, widest 11.718 um (east edge)  pass
clock tree, lane  ``build/signoff/rnm_lane`` (sign-off parasitics)  SS 264.7 ps, skew 53.5 ps                  pass
                                                                    FF 156.9 ps, skew 37.8 ps                  pass
clock tree,       none                                              no cluster netlist or parasitics           FAIL
cluster
flat timing       none                                              no cluster netlist or parasitics           FAIL
================  ================================================  =========================================  ======

The routed lane misses the utilization band by 0.75 points. The same script read 54.72 % on the placed lane
(``6_repair.odb``), 60.65 % after the tree (``7_cts.odb``) and 60.75 % after global routing. Between placement and
routing the clock network grew by 136.6 um2 and the other cells by 334.3 um2, 6 points in all. The outline or the
growth must change for the routed lane to land within 56 % to 60 %.

On the lane the latest register at SS is ``u_state_file/storage[13].stored[12]`` and the earliest
``u_state_file/storage[20].stored[23]``. The lane flow's own report gives 265.6 ps and 54.1 ps for the tree before
routing, from the mean of early and late arrivals with derates, which agrees with the figures above.

Channel widths on the cluster: lane to lane 3.078 um, lane to its memory 2.772 um (north row) and 2.844 um (south
row), north and south edges 5.400 um, west edge 10.368 um and east edge 11.718 um.

Flat reading of the lane
------------------------

The cluster's flat check was proved on a scratch tree, because the cluster has none yet. A copy of the earlier placed
cluster (``3_place.odb``) was given a stock ``clock_tree_synthesis`` with parasitics estimated from placement, and
the real lane was read under it from its sign-off run. The stock tree ignores the lane's clock pins and the trunk, so
its arrivals mean nothing beyond this test. The session linked 34,709 registers on ``clk``, found no loaded net
without parasitics, and gave every lane copy the same 53.5 ps spread as the lane alone::

   pass  skew u_lane_4 SS: 53.5 ps (740.8 to 794.3 over 3957 registers), limit 80 ps
   FAIL  insertion rnm_cluster SS: 3893.1 ps, limit 595 ps

It took 6.5 minutes and 4.3 GB on 2 threads. Three traps were found on the way, and each is handled in
``read_levels.tcl``.

- Sign-off writes the lane's parasitics with the divider ``|`` and bare slashes in the flat names
  (``u_accumulator/_2338_``). ``sta`` matches such names to nothing in the netlist, and a scratch file of that form
  left 27,573 of the lane's drivers unannotated. A copy with each slash escaped and the divider ``/`` is read
  instead.
- The order of the files matters. With the lanes read before the cluster, 2,305 nets that cross a lane's edge were
  only partly annotated and a crossing net lost its wire (0.612 fF to 0). With the cluster first none was.
- With the kit's Liberty in scan shift, where the clock gates are held open, 23,605 register clock pins received
  only the falling edge and dropped out of setup, while ``check_setup -no_clock`` reported nothing. The copies of the
  sequential libraries that sign-off rewrites are read in their place, and a pin that misses an edge fails.

Failures seen on bad inputs
---------------------------

Every check was run on a bad input and failed with exit 1, which make reports as ``Error 1``.

=============  ==========================================================  ==============================================
check          bad input                                                   result
=============  ==========================================================  ==============================================
SLVT           ``SLVT_MAX_PCT=1``                                          the cluster's 1.14 % fails
SLVT           ``LANE_ODB`` naming a file that does not exist              fails before reading
utilization    the routed lane as it stands                                60.75 % fails the band
outline        ``OUTLINE_RATIO=1.6`` on ``7_cts.odb``                      ratio 1.5000 fails
channels       a copy of the cluster with the die 5 um wider to the east   both east channels fail at 16.718 um
clock tree     ``LANE_SKEW_MAX_PS=50``                                     the lane's 53.5 ps at SS fails
clock tree     no cluster sign-off run                                     both cluster sessions fail
clock tree     the scratch cluster tree                                    insertion and skew fail
flat timing    the scratch tree, with a doctored ``report.json``           negative slack fails, difference printed
flat timing    that file without the scan shift figures                    the missing figure fails
flat timing    the kit's sequential Liberty in scan shift                  missing clock edges fail
flat timing    no sign-off runs                                            all four sessions fail
well taps      the routed lane with the taps of its lower half swapped     66 of 133 n-wells untapped
               for fillers of the same width (``make check-wells-bad``)
=============  ==========================================================  ==============================================

The lines printed, in the order of the table::

   make check-slvt LANE_ODB=build/rnm_lane/6_repair.odb SLVT_MAX_PCT=1
   FAIL  rnm_cluster  SLVT    273 of  23938 cells (1.14 %), with taps and fill    273 of  37085 (0.74 %), limit 1 %

   make check-slvt LANE_ODB=build/checks_physical/missing.odb
   FAIL  LANE_ODB does not name a readable database

   make check-utilization
   FAIL  utilization: 60.75 % of the core, target 58 % within 2 points

   make check-utilization LANE_ODB=build/rnm_lane/7_cts.odb OUTLINE_RATIO=1.6
   FAIL  outline: 110.970 x 73.980 um, width to height 1.5000, target 1.6 within 0.005

   make check-channels CLUSTER_ODB=build/checks_physical/cluster_wide_east.odb
   FAIL  u_lane_3 east      to die edge              16.718 um

   make check-clock-tree LANE_SKEW_MAX_PS=50
   FAIL  skew rnm_lane SS: 53.5 ps (211.3 to 264.7), limit 50 ps

   make check-clock-tree
   FAIL  build/signoff/rnm_cluster/layout/final.v is missing, so rnm_cluster has no sign-off netlist or SS parasitics

   LEVEL=rnm_cluster CORNER=SS ... sta -exit scripts/check_clock_tree.tcl   (scratch cluster)
   FAIL  insertion rnm_cluster SS: 3893.1 ps, limit 595 ps

   make flat-timing LANE_SIGNOFF=... CLUSTER_SIGNOFF=...   (scratch cluster, doctored report.json)
   info  flat func SS setup: WNS -2850.0 ps against -2500.0 ps in the cluster's own run, difference -350.0 ps
   FAIL  flat func SS setup: WNS -2850.0 ps, TNS -3129607.0 ps
   FAIL  flat scan_shift SS setup: build/checks_physical/dev_so_report/rnm_cluster/report.json gives no
         setup_slack_scan_shift_SS_ns

   MODE=scan_shift CORNER=SS ... sta -exit scripts/flat_timing.tcl   (scratch cluster, no rewritten Liberty)
   FAIL  flat scan_shift SS: 23605 register clock pins miss an edge of their clock, such as ...

   make flat-timing
   FAIL  build/signoff/rnm_lane/layout/final.v is missing, so rnm_lane has no sign-off netlist or SS parasitics

   make check-wells-bad
   wells: FAIL 133 n-wells, 534 taps, 66 untapped

Not yet checked
---------------

``make own-checks-physical`` on the present state took 2.3 minutes and failed. The lane's clock sessions passed, the
utilization failed, and every other check failed for want of the routed cluster or its sign-off run.

The cluster's clock tree and flat timing have not run on the project's own cluster, which has no tree yet. Both
need its routed database and a whole sign-off run of it in ``build/signoff/rnm_cluster``. SLVT and channels were
judged on the detail-placed cluster and must be run again on the routed one, which ``make own-checks-physical`` does
once ``signoff/rnm_cluster.toml`` names it. A flat session held 4.3 GB with the cluster's estimated parasitics, so
the extracted ones will need more. In flat timing the SDC's mean clock arrival is taken over the lanes' registers as
well as the cluster's, which moves the port budgets' reference pin from the one in the cluster's own run.

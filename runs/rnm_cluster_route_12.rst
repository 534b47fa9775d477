Cluster route 12: lane writes acknowledged once they land
=========================================================

``core_access`` acknowledged a lane-register write in its DECODE cycle, three registers before the write reached
the lane's register. Every one of those registers' valid bits is cleared by ``rst_n``, so an ``rst_n`` first sampled
low at the DECODE edge could clear the write after its acknowledge had gone out. When the ``hclk`` synchronizer caught
that one-cycle acknowledge, the transfer ended with OKAY and the state entry kept its old value. ``test=resets`` now
sweeps ``rst_n`` over every ``clk`` offset of a state-entry write at six phases an offset. On the old
``core_access`` each of the three resets runs failed with five OKAY writes that left the old value, at offsets 4
and 5. A lane write now waits as a lane read does and is acknowledged on the fifth edge after DECODE, one edge after
it has reached its register, and every run passes. Cluster registers and program memories are written on the edge
that raises the acknowledge and keep their timing.

The change is in the cluster's top level alone, so the cluster was synthesized and laid out again from an empty build
folder, on a lane rebuilt from its sources (commit 0a8575f onwards; the lane's sign-off gave the figures of release
1.0 again). The stages ran at 6 threads, now the flow's default.

Global routing
--------------

The cluster's global route has been longer than release 1.0's since the first release attempt of 1.0.1
(runs/release_1_0_1.rst). That record put the loss on the extra hold buffers made with the new lane views. Two
control runs from this route's synthesis and lane, stopped in the global-route stage, do not bear that out:

============================================ =============== =============== ===============
run                                          lane views as   lane views as   route 12
                                             release 1.0     now             
============================================ =============== =============== ===============
clock slew at the lane's pin in its views    ideal edge      40 ps at SS     40 ps at SS
hold cells freed for hold repair             no              no              yes
balance buffers                              344             480             480
hold buffers after the clock tree            3,638           4,088           1,417 (HB4xp67)
initial overflow of the global route         (not run)       13,489          13,455
overflow iterations                          over 32,        over 29,        21
                                             stopped         stopped
total wirelength                             \-              \-              773,798 um
============================================ =============== =============== ===============

Release 1.0 routed in 10 iterations to 708,747 um. The run with release 1.0's kind of lane view congested as much
as the others, so the lane views' clock slew is not the cause, and neither is the number of hold buffers: with the
hold cells freed the repair after the tree took a third of the cells for the same violations, and the initial
overflow stayed the same. The flow's inputs ahead of global routing are those of release 1.0 apart from the views
and comments, and the cause of the difference has not been found.

The initial overflow of route 12, binned by 10 um, lies in three places:

- over and between memories ``u_pmem_5`` and ``u_pmem_2`` (x 210 to 250 um, y 100 to 150 um), where the east-west
  traffic between the crossbar's halves in columns 1 and 2 meets the trunk's centre. Placement's repair buffer
  trees (``place*``) make most of it.
- the pin edges of the lanes in columns 2 and 3, north and south, where nets into lane pins enter gcells that the
  lanes' obstructions leave without horizontal capacity.
- a smaller spot at the column 0 to 1 gap.

The overflow iterations cleared it with detours. The stage's slew repair (200 ps target) then took 1,176 buffers on
545 nets, setup went from -228.4 ps before the stage's setup repair to 0.0 ps after it, and hold ended at +1.8 ps.
Detailed routing took 19 min 24 s to 0 violations and 691,458 um.

Sign-off and ECO
----------------

The first whole sign-off run of the routed cluster (ECO as at commit 597c290) gave SIGNOFF FAIL, 26 passed, on three
checks. The ECO was extended for each (commit 4afea88) and run again on the same detailed route, and the
second run's layout is route 12's:

========================== =================================================== =======================================
check                      first sign-off run                                  after the extended ECO
========================== =================================================== =======================================
electrical                 ``wire18693/A`` 282 ps and ``wire18632/A`` 262 ps   pass, 13 of 13
                           at SS against 250 ps                                
clocks, slew at TT         97.0 ps against 60 ps on 17 pins, worst             62.1 ps on 6 pins, worst
                           ``u_bool.lane_bool_in[52]`` (an ECO delay buffer)   ``u_ahb.ahb_hrdata[4]`` (an hclk leaf)
routing                    3 M6 spacing markers, ``net18613`` against          the same 3 markers
                           ``clock_centre_clk``                                
setup at SS, ``func``      0.0 ps                                              0.0 ps
hold at FF                 +7.7 ps                                             +8.0 ps
verdict                    SIGNOFF FAIL, 26 passed                             SIGNOFF FAIL, 27 passed
========================== =================================================== =======================================

- The two slew pins were inputs of repair buffers that a global-route detour had set 146 um apart, one in the south
  channel below lane 6 and one in the spine, on ``cfg_wdata`` bits to ``u_lane_7``. The drivers were already at
  BUFx24, so the ECO now puts a repeater halfway along such a net (two were added) and no pin was left over 225 ps in
  its own timing.
- The clock-slew pins of the first run sat on a BUFx4 that the ECO had put on a leaf to delay 11 early registers,
  two of them in the Boolean strip 80 um away across lane 2. The ECO now groups a leaf's early registers within 25 um
  and gives each group its own buffer at its centroid (34 registers on 7 groups). The pins left over 60 ps are on the
  hclk tree's leaf ``clknet_2_0__leaf_hclk_regs``, whose BUFx12f reaches AHB registers 35 and 70 um away. The ECO's
  wide-leaf rule skipped it because the leaf also feeds the tree builder's dummy load ``clkload7``, which made it look
  like an upper tree net. The rule now counts such a net as a leaf, a change made after this run and not yet run.
- ``net18613`` runs on M6 one track (32 nm) below the trunk's 160 nm wire, where the layer's spacing table asks
  72 nm beside a wire that wide, and the router reports it clean. The ECO found it after its own routing, blocked the
  band beside the trunk and routed the net again, and the router put it back on the same track.

The cluster is therefore not signed off at this commit. Every other check of the second run passed, LVS, IR and
DRC included (DRC took 2,943 s of the run's 50 minutes).

What was not done
-----------------

- The flow was not run again with the ECO's leaf rule for dummy loads, nor with a fix for the net beside the trunk
  that the router accepts. A reroute of that net under a non-default rule that keeps 72 nm on M6 and M7, on a copy
  of the ECO's database, still had the net shorted against the trunk after 10 iterations, and it was stopped.
- The own checks (flat timing with the ``+5 ps`` floor, flat clock tree, SLVT share, utilization, channels, IR maps),
  the view targets and ``views-check``, and the release bars were not run on this build.
- The cause of the longer global route against release 1.0 is not known.

The ECO's changes for both failures, and one for the paths into the lanes that flat timing then found, were run on
this detailed route afterwards, and that layout passed sign-off (runs/rnm_cluster_eco_2.rst).

Figures of the second sign-off run (``build/signoff/rnm_cluster``, SIGNOFF FAIL, 27 passed; runs/signoff.csv):

==================================== ==================== ====================
figure                               release 1.0          route 12
==================================== ==================== ====================
setup at SS, ``func``                +10.1 ps             0.0 ps
setup at SS, ``scan_shift``          +315.9 ps            +155.9 ps
hold at FF                           +7.8 ps              +8.0 ps
clock slew at TT                     56.1 ps              62.1 ps (fails)
port skew of ``clk``                 25.9 ps              36.4 ps
placed cells                         \-                   29,622
detailed-route wirelength            \-                   691,460 um
power, power virus                   182.8 mW             184.2 mW
static IR drop                       9.74 mV              9.75 mV
==================================== ==================== ====================

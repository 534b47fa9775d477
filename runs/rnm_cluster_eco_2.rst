Cluster ECO 2: route 12 signed off
==================================

Cluster route 12 (runs/rnm_cluster_route_12.rst) failed its second whole sign-off run on six ``hclk`` clock pins
and three M6 spacing markers beside the trunk. Flat timing, first run on that layout here, failed too: setup in
``func`` at SS read -46.9 ps on ``u_lane_3/u_config/request_data[8]`` and six other endpoints under the 5 ps floor,
all ``cfg_wdata`` and ``cfg_addr`` paths into lanes, where the cluster's own run read +5.8 ps outside the latches.
The ECO and the threshold swap were changed for all three and run again on route 12's detailed route (commits
bde7229 and 4b5607d), and the cluster's whole sign-off run gave SIGNOFF PASS.

Causes and fixes
----------------

Lane inputs at their own slew
   The lane's Liberty view gives each input one setup value, taken at the sharp edge of the lane's driving cell and
   without the 5% derate on the lane's own cells. Most lane inputs start on a hold buffer, and HB4xp67's delay at SS
   grows from 104 ps at a 5 ps edge to 157 ps at 160 ps. On route 12 ``hold2733/A`` inside lane 3 saw 145 ps of
   slew at the end of a 31 fF net from ``place12613``, and the hold buffer took 203 ps. A second slow view with a
   150 ps edge at every input (``flow/cluster/abstract_edge.tcl``) moves the value of ``cfg_wdata[8]`` (fall) from
   -58.9 to -14.2 ps, and the derate adds about 22 ps on a hold buffer and a register 212 ps down the lane's tree.
   The ECO and the swap stage now set each lane input's SS setup value on the line between the two views at the
   pin's slew, plus 20 ps (``flow/cluster/lane_inputs.tcl``). On route 12's ECO database that reading came within
   5 ps of flat timing on all seven endpoints. The ECO's two rounds of setup repair took the worst from -72.4 ps to
   0.0 ps with 71 cells resized. One path into ``u_lane_7`` runs through a repeater that the ECO adds and times
   before its wires exist, and read -7.4 ps once routed (flat -8.2 ps), so the threshold swap that follows times the
   lanes' inputs in the same way. It took 11 cells to a faster threshold.

Wide clock leaf on ``hclk``
   The leaf rule now counts a net that feeds the tree builder's dummy loads as a leaf (commit 6941350). It moved 11
   sinks to nearer leaves and put 5 repeaters in, against 5 and 4 before, and the worst clock pin at TT went from
   62.1 to 55.1 ps.

Net beside the trunk
   The first repair blocked the band beside the trunk only within 2 um of ``net18613``'s wire, and the router moved
   the net 2 um along the same track. A blockage over the whole band is 40 nm wide, so the spacing table asks
   72 nm around it too, and on a copy of the database the router was left with 128 violations after its first pass
   and 44 after six, when it was stopped. The ECO now blocks one least-width track at the least spacing from each
   trunk wire on M6 and M7, which a wire on the next track clears, along its whole length while it routes, and routes
   nets already in a band again. On a copy of route 12's ECO database the router started with 18 violations and ended with 0,
   ``net18613`` left the band, and the trunk's 159 wire rectangles stayed as they were. In the ECO run no net was in
   a band before or after routing.

Flat timing also holds latch data pins to zero and the other endpoints to its 5 ps floor: a lockup latch that
borrows reads exactly 0.0 ps, and the time it borrows is charged to the paths that start at it.

Results
-------

The second sign-off run is route 12's (build at commit 4afea88). This run is ``build/signoff/rnm_cluster`` at
commit 4b5607d, with runs/signoff.csv written from it.

===================================== ==================== ====================
figure                                route 12             ECO 2
===================================== ==================== ====================
verdict                               SIGNOFF FAIL, 27     SIGNOFF PASS, 29
setup at SS, ``func`` (latches)       0.0 ps               0.0 ps
flat setup at SS, ``func``, others    -46.9 ps             +5.2 ps
setup at SS, ``scan_shift``           +155.9 ps            +154.2 ps
hold at FF                            +8.0 ps              +8.0 ps
clock slew at TT                      62.1 ps (fails)      55.1 ps
routing rules                         3 markers (fails)    0
data slew, worst at SS                pass                 232 ps
port skew of ``clk``                  36.4 ps              36.4 ps
wirelength after detailed routing     691,460 um           691,368 um
power, power virus                    184.2 mW             184.2 mW
static IR drop                        9.75 mV              9.75 mV
===================================== ==================== ====================

The own checks of the same build passed but one: flat timing at both corners and modes, the flat clock tree
(510.3 ps and 76.9 ps at SS), SLVT (3.16%), channels, the cluster's floorplan and scan check, scan shift through
all 9 chains, the four-state reset, and the sustained IR drop (VDD 6.53 mV, VSS 5.65 mV at 118.9 mW; the maps in
runs/ir_rnm_cluster_*.png are this build's). ``make check-boundary-paths`` failed on two of its 20 paths, both into
lane 3, which the views time 52.0 and 44.9 ps better than flat timing; flat timing gives them +19.4 and +22.0 ps.

The ECO stage took 18 min 17 s at 6 threads, and the sign-off run 38 min at ``-j 8``, its DRC 2,276 s of it.
The worst setup path outside the latches is now ``u_access.response_data[14]``, +5.2 ps flat.

What was not done
-----------------

- The lanes' views themselves are unchanged. The cluster's sign-off still times the lanes' inputs at a sharp edge
  and without the derate, so its setup figures for paths into lanes read better than flat timing, and
  ``make check-boundary-paths`` compares the two.
- The global route, detailed route and everything before them are route 12's. The longer global route against
  release 1.0 is still not explained.
- The release bars (``signoff run --release``) were not run.

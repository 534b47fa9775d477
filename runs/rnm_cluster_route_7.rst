Cluster routes 7 and 8: the ECO's shorts, a dense clock leaf and the skew trim
==============================================================================

Cluster route 7 starts from the detailed route of cluster route 6 (runs/rnm_cluster_route_6.rst) and repeats only the
ECO, threshold swap, final and stream stages, with three changes that route 6's sign-off called for:

- A short against a lane is blocked on its layer, over its own shape widened by 0.5 um, while the ECO routes the net
  again, and the ECO reads its own violation report as it reads the first route's. If that report still holds a
  violation, the ECO treats those nets as before and routes them once more (``flow/cluster/eco.tcl``).
- A clock leaf over the slew limit with all its registers within 25 um of its driver gets a twin driver of the same
  cell for the half of its registers farther from it. The twin's registers are left out of the early-register
  balance, since their new net has no wire yet and reads early.
- After extraction, the threshold swap also trims the clock: a register later than the lanes' latest flop has its
  nearest leaf, balance or ECO buffer moved to a faster threshold, and one earlier than that flop less 82 ps has its
  leaf driver moved to a slower one if the leaf's slew allows (``flow/cluster/swap.tcl``). Trunk and spine-tree
  buffers are left alone, since they also move the lanes.

Why the short came back
-----------------------

The lane's abstract blocks M6 over its core only, from 1.08 to 109.89 um in x, so the 1.08 um core margin along each
lane's east and west edges is open on M6::

   LAYER M6 ;
    RECT  1.08 0 109.89 72.995 ;

Both shorts of the first detailed route lie at the east edge of that rectangle, 109.89 um into lanes 0 and 4
(120.258 um in the cluster), where an M7 drop over the lane lands on M6 in the margin and its M6 shape reaches 77 nm
into the obstruction::

   violation type: Short
   	srcs: inst:u_lane_4 net:net15050
   	bbox = (120.1810, 14.7840) - (120.2580, 14.8160) on Layer M6
   violation type: Short
   	srcs: inst:u_lane_0 net:net16268
   	bbox = (120.1810, 181.3120) - (120.2580, 181.3440) on Layer M6

``net15050`` joins ``u_lane_4/scan_out[5]`` to the port buffer ``output15050`` on the south edge. Route 6's ECO
routed it again and left the same short; a trial that routed only that net once more on route 6's ECO database made
the same shape and also shorted ``VDD`` there. Routing it again without a change to the router's view does not clear
it, so route 7 blocks the shape's neighbourhood on M6 for the ECO's routing.

Route 7: the shape blockage
---------------------------

Route 7's ECO blocked M6 over the short's own shape widened by 0.5 um. Its detailed route reported no violation
against the lane there, but the whole sign-off run of route 7 (``signoff run signoff/rnm_cluster.toml -j 9``,
SIGNOFF FAIL, 26 items passed) found the short again 1.2 um further south, on the same net::

   routing: OPEN   M6 short between net15050 and the obstruction of u_lane_4 at (120.219, 13.584) um

The router had stepped the M7 drop one track pitch along the blockage's edge and landed on M6 again in the open
margin, inside the reach of the lane's obstruction. Of the rest of that run:

=======================  ===================  =======================  ==========================
item                     route 6              route 7                  route 8 (release run)
=======================  ===================  =======================  ==========================
verdict                  FAIL                 FAIL                     PASS, also with the
                                                                       release bars
setup, func, SS          +11.9 ps             +10.1 ps                 +10.1 ps
setup, scan_shift, SS    --                   +315.9 ps                +315.9 ps
hold, FF / TT / SS       +7.4 ps at FF        +7.8 / +14.5 / +20.6 ps  +7.8 / +14.5 / +20.6 ps
clock slew at TT         67.4 ps on 22 pins   56.1 ps                  56.1 ps
port skew of ``clk``     --                   25.9 ps                  25.9 ps
power-virus drop         9.74 mV, 1.55 %      6.19 mV (no lane power)  9.74 mV, 1.55 %
DRC, LVS                 pass, pass           pass, pass               pass, pass
routing                  1 short              1 short (above)          0 violations
=======================  ===================  =======================  ==========================

The clock slew row cleared with the twin driver: ``clknet_leaf_5_clock_spine_1_clk_regs`` was split, 20 of its 39
registers moving to ``clock_eco_twin_0``, and its pending row was removed. The ``levels`` item of that run failed
only because the run was made in a separate checkout without the lane's sign-off run beside it. Its power (77.2 mW)
and drop are taken as not the cluster's: route 6's run, made beside the lane's sign-off run, read 182.8 mW, and the
lanes draw most of that through the lane's own run's figure, which this checkout did not hold.

Route 8: a strip across the lane
--------------------------------

A short against a lane now blocks, for the ECO's routing only, a strip 0.5 um wider than the short's x-range on each
side across the lane's full height, on the short's layer and the layer above, so that a drop on M7 cannot come down
anywhere along that edge; the obstructions are removed after routing with the trunk's. Special nets are left out.
Route 8 repeats the ECO, swap, final and stream stages on route 6's detailed route. The flow's own lines:

::

   eco: 6 clock sinks moved to nearer leaves, 17 repeaters for the rest
   eco: leaf clknet_leaf_5_clock_spine_1_clk_regs split, 20 of 39 registers to clock_eco_twin_0
   eco: lanes' latest flop 535.0 ps, floor 448.9 ps, 53 registers on 8 leaves delayed
   eco: 167 cells added, 423 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   swap: clock pass 0, 3 registers after the lanes' latest flop at 535.1 ps, 0 before 449.0 ps
   swap: 3 clock buffers to another threshold, 0 pins left over their limit

The ECO's detailed route ended with no violation, so no repeat round ran. At the final stage: setup +10.1 ps, hold +8.2 ps, registers clocked from 456.6 to 532.6 ps, lane clock pins reached
at 286.8 to 293.0 ps, skew over every flop 75.9 ps (98.6 ps on route 7). Route 8's stages are those of the flow at
the release commit, and the release run rebuilt it from an empty build folder with the same lines and figures. Its
whole sign-off run there gave SIGNOFF PASS with 30 items passed, and the flat clock check read 518.4 ps of insertion
and 83.6 ps of skew at SS, within the 560 ps and 90 ps aimed at, so the ``flat_clock`` row left
``signoff/pending`` (runs/release_1_0.rst).

Noticed and left alone
----------------------

The lane's abstract leaves its 1.08 um core margin open on every layer, not on M6 alone. Only two nets used M6 in
lane margins on route 6 (a scan of its DEF), and the ECO's strip blocks the margin where a short is found, but a
router that drops into another lane's margin elsewhere would meet the same edge. Obstructions to the lane's outline
in the abstract would close it for every run; that changes the lane's views and the cluster's routing, and was not
made.

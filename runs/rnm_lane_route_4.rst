Lane route 4: local straps, tree buffers out of the multipliers, chains by clock leaf
==================================================================================

Route 3 signed off with 0.384 % of IR drop on VSS, 16 ps inside the lane's 0.4 % share, and with 2,575 hold
buffers, nearly all on scan links. The lane was rebuilt from synthesis with these changes:

- The SDC of both levels sets ``set_max_transition 250`` on the design, and the repair on global routes keeps 25 %
  of margin (15 % before), since the scan enable's last loads read 254 ps at FF on the extracted wires of a first
  build.
- A stage after the clock tree (``flow/lane/straps.tcl``) lays the grid again with a second M5 pair halfway between
  the grid's pairs, cut back to three areas found from the placed cells: the multiplier arrays, the accumulators
  (each with 2.7 um around it) and a 9 um band along the south edge. The state file's read fan-out into the
  multipliers stays without added straps.
- Tree buffers that drive other tree buffers are legalized out of each multiplier array's whole extent, leaf buffers
  out of its central 80 %, each group with every other cell fixed.
- Once the tree stands, the eight chains are laid anew by clock leaf (``order_chains_by_leaf`` in
  ``flow/lane/chains.tcl``): leaves west to east into chains of 494 or 495 flops, split only where a chain ends, up
  the west half of each chain and down the east half, nearest flop next within a leaf.
- The lane views leave ``scan_en`` and ``test_mode`` free, so the Liberty holds the scan path's arcs and the
  cluster's shift mode times the lane boundary.

The clock port keeps its driving cell in the sign-off SDC, which the command's ``sdc`` check requires; a first
rebuild without it failed that check (``driver/func: clk: no set_driving_cell``) and was rebuilt again. The views
are written without it, as before.

Stages
------

============== ========= =====================================================================
stage          time      result
============== ========= =====================================================================
placement      2:28      55 % utilization, setup +43.5 ps on the placement estimate
clock tree     0:57      581 tree cells (146 upper, 435 leaf), chains laid by leaf, 567 hold
                         cells, setup +10.6 ps, hold +12.0 ps
straps         0:03      40 added columns, 78 M5 pieces kept over the three areas
global route   1:09      no overflow, 28.2 % of the resources, 6 buffers for slew, 8 hold
                         buffers, setup -7.3 ps and hold +9.9 ps on the route estimate
detailed route 38:07     0 violations (11,630 after the first pass)
============== ========= =====================================================================

Sign-off
--------

``signoff run signoff/rnm_lane.toml -j 4 --record --out build/signoff/rnm_lane`` on the routed lane::

   SIGNOFF PASS rnm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================== ================ ================
figure                          route 3          route 4
=============================== ================ ================
setup WNS, SS (both modes)      +23.4 ps         +15.7 ps
hold WNS, FF (both modes)       +9.0 ps          +10.6 ps
hold WNS, SS and TT             n/a              +29.2, +18.6 ps
clock latency, skew (sign-off)  n/a              229.1 ps, 39.5 ps
hold buffers after the tree     2,575            567
cell area                       4,649 um2        4,457 um2
routed utilization              59.89 %          57.44 %
IR drop, power virus window     2.42 mV, 0.384 % 1.80 mV, 0.286 %
power in the window             13.2 mW          13.2 mW
router violations, drc          0, pass          0, pass
=============================== ================ ================

The hot spots and their figures before and after are in runs/hot_spots.rst.

Not checked here
----------------

The lane's own clock-tree check and its IR maps of both workloads are in runs/own_checks_physical.rst and
runs/own_checks_ir.rst. Placement guided by the plan's data flow (regions by unit) was not tried in this build.

Cluster route 4: a five-stage trunk, chains by clock leaf, on the lane of route 4
==================================================================================

The cluster was rebuilt from its floorplan on the views of lane route 4 (runs/rnm_lane_route_4.rst), with these
changes to the flow:

- The trunk's first buffer stands at the ``clk`` pin and drives up the west channel to the gap after the first column;
  the taps drive the two lane clock pins of their column directly, without the lane buffers of route 3, so five
  buffers stand between the pin and a lane (seven before). The trunk's rule is four times the least width on M6 and
  M7 with double spacing.
- Each column's spine tree takes its root from the H-tree branch beside the tap, one stage ahead of the lanes. The
  tree builder's registers on upper tree levels (184) move to the nearest register leaf of the same tree, and leaves
  more than 60 ps ahead of the latest leaf take a buffer after their driver (283 buffers, in four passes).
- After the tree, the top's clk flops are laid anew into the eight core segments by clock leaf
  (``restitch_top_chains`` in ``flow/cluster/chains.tcl``), each segment matched to the chain link that passes
  nearest to it; 81 buffers of the old links went.
- The cluster places the lane's tap cell, ``TAPCELL_ASAP7_75t_L``.
- The ECO and the threshold swap hold the SDC's 250 ps instead of their own 300 and 310 ps, and the swap reports
  setup and hold after it.

A first cluster build on the same lane moved each lockup latch beside the new last flop of its segment after the
tree was built. Its clock wire then ran tens of microns from its leaf, and the timing stage read::

   scan_lockup_5_top/CLK                 250.00  349.31  -99.31 (VIOLATED)
   u_lane_2/scan_in[3] (rnm_lane)       1224.0 1302.9  -78.9 (VIOLATED)

The latches now stay where the tree found them, and the segments are matched to links by distance. The second path
is new with the lane views' scan arcs: in functional mode a lockup latch's path into a lane's ``scan_in`` is timed
at the full clock.

Stages
------

================== ========= =================================================================================
stage              time      result
================== ========= =================================================================================
global placement   1:56      25,228 cells, 68 % of the free area
clock tree         1:02      283 balance buffers, chains over 34 to 49 leaves each
timing             0:48      3,984 hold buffers
clock trim, global 10:02     no overflow, 14.2 % of the resources, 459 hold buffers more; setup +5.6 ps, hold
route                        +9.6 ps on the route estimate
detailed route     19:44     1 violation after the last pass (13,441 after the first)
ECO                15:24     on the flow's extraction: setup -26.4 to +10.1 ps, hold -7.3 to +5.0 ps; 49
                             registers on 5 leaves delayed, 30 drivers upsized, 49 hold buffers; ECO detailed
                             route 0 violations; the threshold swap left 4 pins over their slew limit
finish             1:19      fill, DEF, netlist, SPEF
================== ========= =================================================================================

Clock on the flow's extraction after the ECO (``clock_figures``, a lane's flops taken at its view's 176.8 to 230.5 ps):

====================== ================== ====================
figure                 route 3, ECO 1     route 4
====================== ================== ====================
lane clock pins        356 ps             332.4 to 336.5 ps
largest insertion      570.3 ps           567.0 ps
skew over every flop   88.0 ps            83.5 ps
trunk stages to a lane 7                  5
====================== ================== ====================

The trunk misses its plan of about 240 ps to the lane pins. The global routes put most of it on M4 and M5, where the
rule of four times the least width does not apply, since the tree's nets may use M4 to M7::

   trunk clock_corner_clk: M1 1 M2 1 M3 1 M4 64 M5 79 um
   trunk clock_tap_0_clk: M2 2 M3 1 M4 1 M5 91 M1 1 um

Holding the trunk nets alone to M6 and M7 is the next change; the register trees need M4 and M5 (route 2).

Hold buffers did not fall with the chains laid by leaf: 3,984 + 459 + 49 against 3,582 + 487 in route 3. The
cluster's hold repair is not mostly on scan links, unlike the lane's; which paths take the buffers has not been
broken down.

The clock stage ran before ``restitch_top_chains`` took its pin moves into a helper procedure (``relink``), which
changed no connection. Sign-off, flat timing and the IR maps of this database are recorded in runs/rnm_cluster_signoff_4.rst.

Lane route 3: tie cells by tile and a slew margin
=================================================

Route 2 left the lane 0.36 points above its utilization band and one comparator net over the slew limit. Its 946
tie cells, one for each tied input, took 41 um2 (0.5 % of the core). The stitch stage now groups the tied inputs of
each TIELO by 5 um tiles and gives every tile one tie cell at the middle of its inputs::

   ties: 95 tie cells

The net over the limit, ``u_compare/net2150``, is driven by a BUFx10 with 96 loads. Estimated on global routes it
stayed under 320 ps, and extracted it read 336 ps at the fast corner. The repair on global routes now runs
``repair_design -slew_margin 15 -cap_margin 10``, which buffered five nets::

   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.

The lane was rebuilt from the stitch stage (``make lane-route lane-views``) and signed off whole with 8 cores.

============== ========= ==============================================================
stage          time      result
============== ========= ==============================================================
stitch         0:58      8 chains of 494 or 495 flops, 95 tie cells
repair         1:19      setup repair at the slow corner
clock tree     2:51      581 tree cells, 2,575 hold buffers
global route   2:06      no overflow, 27 % of the resources, 22 hold buffers more
detailed route 103:07    0 violations after the fourth pass (10,990 after the first)
final          0:29      filler, DEF, netlist, scan chain file, GDS
views          6:08      lane views, then the cluster's lane views from the same SPEF files
============== ========= ==============================================================

=============================== ================ ================ ================
figure                          route 1          route 2          route 3
=============================== ================ ================ ================
setup WNS, slow (sign-off)      +10.5 ps         +13.6 ps         +23.4 ps
hold WNS, fast (sign-off)       +7.6 ps          +8.5 ps          +9.0 ps
insertion and skew, slow        255.6, 52.6 ps   257.7, 62.1 ps   254.4, 58.7 ps
insertion and skew, fast        153.5, 37.8 ps   148.8, 37.2 ps   149.1, 37.4 ps
routed utilization              60.75 %          60.36 %          59.89 %
SLVT share                      0.40 %           0.06 %           0.06 %
pins over the slew limit        212              45 (FF)          0
IR drop in the power window     n/a              2.42 mV          2.39 mV (0.38 %)
router violations, drc          0, passed        0, passed        0, passed
=============================== ================ ================ ================

Insertion and skew are the spread of the registers' clock arrival in the sign-off run. TNS is 0 at every corner in
both modes. Sign-off passed every check that judges the lane, including drc (36 of 96 windows), lvs, routing, gatesim,
mutants, power and ir, and gave SIGNOFF FAIL on two rows of the pending list::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row rnm_lane:electrical:slew/*: remove the row
   OPEN  record       0 of 1 items passed
         error run: runs/signoff.csv has no row for rnm_lane: run once with --record, and commit it

Neither is a fault of the layout. The lane's utilization is inside its band by 0.1 point, and the 2,575 hold
buffers on the scan links (a QN drives the next SI directly) remain the largest share of the growth after placement.

Two more whole runs were made on the same database. The first, with ``--record``, wrote the lane's 16 figures to
``runs/signoff.csv`` and failed only on its pending row, which was then removed. The second
(``signoff run signoff/rnm_lane.toml -j 4 --out build/signoff/rnm_lane``) passed every check::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rnm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The lane is signed off at its own level on this database. Its bench runs took 51 s, against the 40 s that the
command counts as slow for gatesim and mutants.

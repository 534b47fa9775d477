Hand-off views of release 1.0 and their readback
================================================

``make views`` wrote the views of both levels into ``build/views`` in the release run (runs/release_1_0.rst), and
``make views-check`` read each of them back with the tool that a chip integrator would use: OpenROAD for the LEF
abstracts, OpenSTA for the Liberty views and for each netlist with its SPEF and SDC, one corner and mode a session,
and KLayout for the GDS (``flow/views/``). The log is ``build/views/readback.log``, and its summary reads::

   pass  rnm_lane abstract and timing views (0 s)
   pass  rnm_lane netlist at slow, func (18 s)
   ...
   pass  rnm_lane layout (4 s)
   pass  rnm_cluster abstract and timing views (0 s)
   pass  rnm_cluster netlist at slow, func (22 s)
   ...
   pass  rnm_cluster layout (11 s)
   views-check: 17 of 17 steps passed

The abstracts and timing views::

   pass  rnm_lane.lef macro: class BLOCK, 110.970 x 73.980 um
   pass  signal pins: 323 pins, by edge south 323, by layer M3 161 M5 162, 0 off south
   pass  supply pins: shapes by net and layer: {VSS M6} 13 {VDD M6} 14
   pass  obstructions: layers LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6
   pass  rnm_lane_slow.lib: area 4456.8 um2, 323 pins, 0 of them not in the LEF, 0 LEF pins missing, arcs hold 222 setup 222 {min clock tree path} 1 {max clock tree path} 1 {Reg Clk to Q} 90
   pass  rnm_cluster.lef macro: class BLOCK, 475.200 x 248.400 um
   pass  signal pins: 251 pins, by edge west 103 north 128 south 20, by layer M4 103 M5 148, 0 off west north south
   pass  supply pins: shapes by net and layer: {VDD M9} 36 {VSS M9} 36
   pass  obstructions: layers LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
   pass  rnm_cluster_slow.lib: area 50532.5 um2, 251 pins, 0 of them not in the LEF, 0 LEF pins missing, arcs hold 133 setup 133 {Reg Clk to Q} 108 {min clock tree path} 2 {max clock tree path} 2

The layouts::

   top cells rnm_cluster
   top cell box (0,0;475.2,248.4), die area (0,0;475.2,248.4) um
   rnm_lane: 8 placed in rnm_cluster, box (0,0;110.97,73.98)
   fakeram_256x128: 8 placed in rnm_cluster, box ()
   empty cells fakeram_256x128

The lane's netlist at the slow corner, timed with its SPEF and the functional SDC of the views (no driving cell on
the clock port), reads setup +21.0 ps and hold +33.0 ps, against +15.7 ps and +29.2 ps at SS in the sign-off run;
the difference was not broken down.

Noticed and left alone
----------------------

The memories are empty cells in the cluster's GDS, since the kit gives them no layout. OpenSTA reports 10 drivers of
the lane's netlist without parasitics in the SPEF (``Found 10 unannotated drivers``); they were not identified. The
cluster's SS Liberty view gives the ``clk`` pin a ``min_clock_tree_path`` larger than its ``max_clock_tree_path``
(doc/integration.rst, section Views).

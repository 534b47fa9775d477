Cluster routes 9 and 10: obstructing the lane's margin
======================================================

The lane's abstract obstructs its core area on M1 to M6 (1.08 to 109.89 um in x, 0 to 72.995 um in y) and leaves
the 1.08 um margin up to the outline open. Cluster route 7 met a short where an M7 drop over a lane landed on M6 in
that margin and reached 77 nm into the obstruction, which the ECO then cleared by blocking a strip across the lane
(runs/rnm_cluster_route_7.rst). Routes 9 and 10 tried to close the margin in the abstract instead, so that no router
at the cluster or the chip could enter it. Both start from the same synthesis and lane, with the lane's views written
with a 40 ps clock slew at the pin (runs/rnm_cluster_boundary_1.rst), and both were stopped during global routing.

What the lane holds in the margin
---------------------------------

Before either route, the lane's stream was compared with its abstract layer by layer (``flow/views/abstract_cover.py``,
now a step of ``make views-check``). Every shape on M1 to M6, cell contents included, lies inside the core-area
obstruction or a pin of release 1.0's abstract, so the margin holds no lane metal::

   pass  M1 (19/0 and 19/251): 638671 layout shapes against 1 obstruction and 0 pin shapes, none outside
   pass  M6 (60/0 and 60/251): 2138 layout shapes against 1 obstruction and 27 pin shapes, none outside

With the obstruction cut to the rows (1.08 1.08 109.89 72.9) the same check fails, as it must::

   FAIL  M1 ... 1292 outside them (1.959 um2 uncovered), such as (55.242,1.071;55.62,1.089) ...

Global routes
-------------

Route 9 obstructed the whole outline on M1 to M6, and route 10 on M6 alone. Both placed the same cells in the same
places, and both read setup +10.6 ps after the clock tree's repair (+10.4 ps in release 1.0), so the differences below
come from the obstruction.

========================================= ============== ============== ==============
global route                              release 1.0    route 9        route 10
========================================= ============== ============== ==============
obstructed margin                         none           M1 to M6       M6
total wirelength                          708,747 um     791,573 um     802,711 um
demand on M5                              103,352        145,595        146,349
demand on M7                              30,954         47,627         46,603
overflow iterations                       10             25             29
global routing runtime                    2 min 49 s     13 min 15 s    17 min 38 s
setup after the stage's repair            +10.9 ps       -277.0 ps      (stopped)
========================================= ============== ============== ==============

Route 9's repair after global routing started from -503.5 ps (235 endpoints) and ended at -277.0 ps on a scan link
into ``u_lane_2``, against -45.7 ps and +10.4 ps in release 1.0. Route 10's repair had not finished its first pass
after eight minutes, and both runs were stopped there. Closing M6 alone cost as much wire as closing every layer,
which points at the M7 drops: the cluster's north-south nets cross the lane rows on M7 and come down through M6 in
the channels, and the margins on both sides of each channel more than double the room for those drops.

Outcome
-------

The abstract keeps its core-area obstruction, and ``flow/cluster/abstract.tcl`` says why. ``make views-check`` holds
that every lane shape lies inside it, and the ECO keeps its strip blockage for a short against a lane. Closing the
margin would need wider channels between the lanes, which the frozen outline does not give.

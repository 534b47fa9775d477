Cluster routes 9 and 10: obstructing the lane's margin
======================================================

The lane's abstract obstructs its core area on M1 to M6 (1.08 to 109.89 um in x, 0 to 72.995 um in y) and leaves
the 1.08 um margin up to the outline open. Cluster route 7 met a short where an M7 drop over a lane landed on M6 in
that margin and reached 77 nm into the obstruction, which the ECO then cleared by blocking a strip across the lane
(runs/rnm_cluster_route_7.rst). Routes 9 and 10 tried to close the margin in the abstract instead, so that no router
at the cluster or the chip could enter it. Both start from the same synthesis and lane, with the lane's views written
with a 40 ps clock slew at the pin (runs/rnm_cluster_boundary_1.rst), and both were stopped in the global-route
stage.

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

Route 9 obstructed the whole outline on M1 to M6, and route 10 on M6 alone. Route 11 is the first release attempt of
1.0.1 (runs/release_1_0_1.rst), built from an empty folder at commit 1241d09 with the lane's obstruction as in
release 1.0, so it is the control for the two. All three use the lane views written with a 40 ps clock slew at the
pin; release 1.0 used the views with an ideal clock edge.

========================================= ============== ============== ============== ==============
global route                              release 1.0    route 9        route 10       route 11
========================================= ============== ============== ============== ==============
obstructed margin                         none           M1 to M6       M6             none
nets routed                               31,954         32,873         (not logged)   32,349
total wirelength                          708,747 um     791,573 um     802,711 um     794,399 um
demand on M5                              103,352        145,595        146,349        140,835
demand on M7                              30,954         47,627         46,603         48,417
overflow iterations                       10             25             29             27
global routing runtime                    2 min 49 s     13 min 15 s    17 min 38 s    18 min 0 s
setup before the stage's setup repair     -45.7 ps       -503.5 ps      (stopped)      -535.2 ps
setup after it                            +10.4 ps       -277.0 ps      (stopped)      -391.7 ps
========================================= ============== ============== ============== ==============

Route 11, with the margin open, routed as long and as slowly as routes 9 and 10, so the obstruction is not what
lengthened them: against route 11 it changed the wirelength by -0.4% (route 9) and +1.0% (route 10). The three
differ from release 1.0 in the lane's views, whose arcs moved by at most 11 ps, and in what the flow made of them
upstream (4,258 hold buffers after the clock tree against 3,984). Placement HPWL after the clock tree's repair is the
same within 0.3% (573,757 against 572,453 um), and the clock arrivals at the lanes' pins and at the Boolean strip's
registers agree within 8 ps there, so the loss comes in global routing. Route 11's worst paths after the setup repair
are a scan link into ``u_lane_2`` (-391.7 ps) and hold into ``u_bool`` (-420.4 ps before hold repair). The cause has
not been found.

Outcome
-------

Obstructing the margin costs the cluster's global route no wire that this comparison can see, so the abstract can
close it once the cluster routes again. Until then the abstract keeps its core-area obstruction, ``make
views-check`` holds that every lane shape lies inside it, and the ECO keeps its strip blockage for a short against a
lane.

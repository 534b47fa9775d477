Timing across the lane's edge: flat timing against the lane's view
==================================================================

The cluster's sign-off times each lane by its Liberty view, and the project's flat timing by the lane's netlist and
parasitics under each instance. In release 1.0 the two disagreed at SS in ``func``: sign-off read setup +10.1 ps and
flat timing +2.3 ps, and every one of the 20 worst flat paths across a lane's edge ran from a lane's export register
into the crossbar's import registers. ``scripts/boundary_paths.tcl`` lists those 20 paths from the flat session, names
each by its endpoint and the first cluster pin outside the lane, and times the same paths again with the lanes'
Liberty view in place of their netlists (``make check-boundary-paths``).

Cause
-----

On ``u_lane_0/export_channel[0].exported[9]`` to ``importer[3]`` the required times agree to 0.1 ps, and the whole
difference lies in the arrival at the lane's ``export_data[9]`` pin: 683.6 ps flat against 676.6 ps with the view,
9.7 ps at the endpoint. The view is written from the lane's SDC without the driving cell on ``clk``, so that the
driver's delay does not enter every arc, and that left the clock port with an ideal edge. The cluster's taps reach
the lanes' ``clk`` pins with 40.2 ps of slew at SS (35.7 ps at TT, 34.0 ps at FF), and the lane's first clock buffer
is 9 ps slower with that edge than with an ideal one, in every launch arc of the view::

   export_data[9] cell_rise, ideal edge   337.409 341.607 349.251 364.069 393.445 ...
   export_data[9] cell_rise, 40 ps edge   346.414 350.612 358.256 373.074 402.449 ...

The derates, the pin capacitance (20.46 fF at the pin in both sessions) and the clock's arrival at the lane pin were
the same in both sessions. The 5% late derate reaches the view's arcs at the cluster (371.2 ps without, 389.8 ps with
it on this arc), as it reaches each cell flat.

Fix
---

``flow/cluster/abstract.tcl`` now sets the clock slew at the lane's pin for each corner (40, 36 and 34 ps) before it
writes the view. The table compares the 20 paths on release 1.0's cluster layout, flat and with each view (slack in
ps, and the view's slack less the flat one).

======================================= =========================================================== ====== ====== ====== ====== ======
launch (lane)                           capture (crossbar)                                            flat    1.0   diff   slew   diff
======================================= =========================================================== ====== ====== ====== ====== ======
u_lane_0/export_channel[0].exported[9]  u_crossbar.importer[3].channel_register[0].data[9]             2.3   12.0   +9.7    2.6   +0.3
u_lane_0/export_channel[0].exported[14] u_crossbar.importer[7].channel_register[0].data[14]            3.4   15.3  +11.9    5.9   +2.5
u_lane_4/export_channel[0].exported[15] u_crossbar.importer[3].channel_register[0].data[15]            9.0   18.7   +9.7    9.2   +0.2
u_lane_7/export_channel[1].exported[0]  u_crossbar.importer[7].channel_register[1].data[0]             9.4   18.9   +9.5    9.4   +0.0
u_lane_7/export_valid[1]                u_crossbar.importer[1].channel_register[0].u_gate.u_icg/ENA   10.2   19.8   +9.6    9.6   -0.6
u_lane_0/export_channel[0].exported[14] u_crossbar.importer[6].channel_register[1].data[14]           12.1   24.1  +12.0   14.6   +2.5
u_lane_4/export_channel[0].exported[6]  u_crossbar.importer[3].channel_register[0].data[6]            12.2   21.6   +9.4   12.2   +0.0
u_lane_3/export_valid[0]                u_crossbar.importer[5].channel_register[0].u_gate.u_icg/ENA   12.2   23.7  +11.5   13.5   +1.3
u_lane_0/export_channel[0].exported[18] u_crossbar.importer[7].channel_register[0].data[18]           13.3   22.9   +9.6   13.4   +0.1
u_lane_0/export_channel[0].exported[14] u_crossbar.importer[7].channel_register[1].data[14]           14.0   26.0  +12.0   16.5   +2.5
u_lane_3/export_valid[0]                u_crossbar.importer[0].channel_register[0].u_gate.u_icg/ENA   14.3   25.8  +11.5   15.6   +1.3
u_lane_5/export_valid[1]                u_crossbar.importer[3].channel_register[0].u_gate.u_icg/ENA   14.5   24.7  +10.2   14.5   +0.0
u_lane_0/export_channel[0].exported[14] u_crossbar.importer[3].channel_register[1].data[14]           14.7   26.6  +11.9   17.2   +2.5
u_lane_3/export_valid[0]                u_crossbar.importer[4].channel_register[1].u_gate.u_icg/ENA   14.9   26.4  +11.5   16.2   +1.3
u_lane_3/export_valid[0]                u_crossbar.importer[4].channel_register[0].u_gate.u_icg/ENA   15.1   26.6  +11.5   16.4   +1.3
u_lane_5/export_valid[1]                u_crossbar.importer[2].channel_register[0].u_gate.u_icg/ENA   15.3   25.5  +10.2   15.3   +0.0
u_lane_0/export_valid[1]                u_crossbar.importer[6].channel_register[1].u_gate.u_icg/ENA   15.7   25.3   +9.6   15.1   -0.6
u_lane_0/export_channel[0].exported[4]  u_crossbar.importer[7].channel_register[0].data[4]            17.5   28.5  +11.0   19.1   +1.6
u_lane_3/export_channel[1].exported[22] u_crossbar.importer[4].channel_register[1].data[22]           17.6   27.1   +9.5   17.6   +0.0
u_lane_7/export_channel[1].exported[19] u_crossbar.importer[0].channel_register[0].data[19]           17.8   27.2   +9.4   17.8   +0.0
======================================= =========================================================== ====== ====== ====== ====== ======

With the clock slew at the pin the two sessions agree within 2.5 ps on every path, against 9.4 to 12.0 ps before. The
rest comes from the lane's output wire, which the view times at the lane's own 5 fF load. ``make check-boundary-paths``
fails beyond 3 ps, and it failed on release 1.0's view::

   FAIL  20 of 20 paths across a lane's edge differ by more than 3.0 ps between flat timing and the lanes' view, up to 12.0 ps
   pass  20 paths across a lane's edge agree within 3.0 ps between flat timing and the lanes' view, at most 2.5 ps apart

With the corrected view the cluster's sign-off sees those paths as flat timing does, so the cluster's flow now
repairs them, and flat setup at SS must keep 5 ps in both modes (``FLAT_SETUP_MARGIN_PS``). Release 1.0.1's figures
are in runs/release_1_0_1.rst.

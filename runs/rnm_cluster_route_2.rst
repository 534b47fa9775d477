Cluster route 2: global route overflow
=====================================

The trial global route of placement 2 (M2 to M7, the platform's 25% adjustment) had not converged after 22 of 50
extra iterations. The same route was run to the end on the placed database, with 5 extra iterations, in a scratch
session. It finished with 4,422 overflows, 3,461 of them on M3::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1483730        276912           18.66%             0 /  1 / 3461
   M6              880217        237201           26.95%             2 /  0 / 546
   M7              878762          8012            0.91%             0 /  0 /  0

Every M3 overflow lay over a north or south lane, one gcell column for each net that crosses a lane, such as the
Boolean nets between the north strip and the spine. M7 over the lanes, the only layer left there, carried 0.9% of
the demand. Routing one such net alone sent it around the lane through the channels, so the router took M7 over the
lanes as blocked. The resource table agreed: M7 had 40% of its tracks, as many as M6, which the lane does obstruct.
Removing the lane's M6 obstructions from the scratch database changed nothing, while removing a lane gave M7 back
its area.

The cause is a rule of the global router. A block whose obstructions reach the layer just below the top routing
layer has the top layer blocked over it too. The lane's abstract obstructs M1 to M6 and the top layer was M7. With
the signal range taken to M8 and M8's capacity set to zero, M7 over the lanes is free and M8 still carries no signal.
``groute.tcl`` now sets the layers so, and ``droute.tcl`` routes M2 to M7 only.

The 546 M6 overflows that remained lay at the middle memory pair (x 200 to 260 um), where 668 nets cross the spine's
centre and M1 to M4 are blocked by the memories over 84 of the spine's 89.6 um. M6 and M7 have twice the track pitch
of the lower layers, so their adjustment was lowered to 10% and then to 5%, against the platform's 25%.

A clock tree with all 1,400 clock nets between buffers held to M6 and M7 overflowed those two layers by 364 (three
extra iterations), and by 62 with the clock range starting at M4. The double width and spacing rule on the trunk
made no difference (343 without it). The clock range now starts at M4.

Placement blockages over the memory margins and the pin edges were tried in the floorplan stage. The global placer
counted them into the Boolean strip's region and diverged (GPL-0305), and kept in the database they fault the taps
and end caps that stand in them at ``check_placement``. They are now made after global placement, used only while
the cells are legalized, and removed. The lane channels held 28 cells and needed none.

========================================= ========== ======== ======== ==========
run                                       M3         M6       M7       total
========================================= ========== ======== ======== ==========
placed, M2 to M7, 25%                     3,461      546      0        4,422
placed, signal range to M8, 25%           0          285      0        367
placed, to M8, M6 and M7 at 10%           0          4        0        5
after the tree and hold repair, clock M6+ 0          116      43       159
after the tree and hold repair, clock M4+ 0          0        0        0
========================================= ========== ======== ======== ==========

The last row is the route of ``make cluster-groute`` (30 extra iterations allowed, 15 used, 10 minutes on 4 threads,
700,055 um). Every figure here rests on the lane views written from the lane's routed database of 02:53 without its
parasitics, and on estimated wire parasitics.

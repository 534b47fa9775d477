RTL freeze
==========

The RTL is frozen at the commit that adds this record. The outlines that it fixes are:

=============== ==================== ============ ============================================================
level           outline (um)         area (um2)   run
=============== ==================== ============ ============================================================
``rnm_lane``    110.970 x 73.980     8,209.6      lane route 3, whole sign-off run (``die_area_um2``)
``rnm_cluster`` 475.200 x 248.400    118,039.7    cluster route 3, the die of ``build/rnm_cluster/final/6_final.odb``
=============== ==================== ============ ============================================================

The lane's outline is the 3:2 rectangle at the specification's utilization (``doc/plan.rst``), and the cluster's die
holds two rows of four lanes on the M7 strap pitch with the spine between them.

No RTL change was made for the routed runs. The lane passed every check of its whole sign-off run on its routed
database (runs/rnm_lane_route_3.rst). The cluster's routed misses (setup -16.7 ps on the memory write lines and the
crossbar's import registers, with the flow's own extraction, and 51 pins over the slew limit) lie on wiring across the
spine and are for an ECO on the routed database (runs/rnm_cluster_route_3.rst). The read select of
``u_access.response_data``, the worst path before repair at placement (-233.6 ps), met after repair and is not among
the five worst routed endpoints.

Coverage at freeze, from the cluster bench in CI: lines 100 %, branches 99.5 % (one branch of ``core_access.sv``
that no input can reach). Mutants: 29 of 30 caught over all modules, 20 of 20 in the control logic.

A later RTL change needs a reason from a report, a review row or a failing test, and goes in as an ECO patch.

Osakor-RNM integration
======================

``rnm_cluster`` is the real-number model cluster of the analog emulation chip, and the chip places 32 of them.
Each cluster holds eight copies of the hardened lane ``rnm_lane`` in two rows of four, with the eight program memories, the step sequencer, the AHB-Lite slave and the export crossbar in a spine between the rows.
It is built in ASAP7 for ``clk`` at 943 ps and ``hclk`` at 2.0 ns, asynchronous to each other, with setup judged at SS (0.63 V, 100 C) and hold at SS and FF.
What is seen at the ports and registers is specified in Osakor-RNM interface, and the floorplan, clocking and power grid are derived in Osakor-RNM plan.

Each figure below names the run that measured it.
The cluster's figures rest partly on views of its parts.
The cluster's sign-off times each lane by the lane's Liberty view and abstract and each program memory by the kit's view, which exists for TT only and is derated by 10% at every corner, and it counts each lane's power from the lane's own run and each memory's from that view with 5 mW added.
Its setup, hold, clock latency, port skew, power and IR drop are therefore estimates, and the tables mark them so.
Flat timing and the flat clock tree put the lanes' netlists and parasitics in place of their views, but still time the memories by the typical view.
The lane's Liberty view gives each input one setup value, taken at the sharp edge of the lane's driving cell and without the 5% derate on the lane's own cells, so a path into a lane times better in the views than flat, by up to 64 ps where a long wire reaches the lane's input (runs/rnm_cluster_eco_2.rst).
Unless a row says otherwise, figures come from release 1.0 (runs/release_1_0.rst), in which ``make signoff`` built both levels from an empty build folder and the sign-off command gave SIGNOFF PASS at both levels, in whole runs and with the release bars.
The released lane is lane route 4 and the released cluster is cluster route 8 (runs/rnm_lane_route_4.rst, runs/rnm_cluster_route_7.rst).

Outline and pins
----------------

The cluster is 475.200 x 248.400 um, an area of 118,039.7 um\ :sup:`2`, fixed at RTL freeze (runs/rtl_freeze.rst).
Coordinates below count from its southwest corner with the cluster placed R0.
The pins, the power grid and the drop analysis exist for R0 only.
Signals use M1 to M7 inside the outline and M8 and M9 carry power alone over the whole of it, so chip signals are routed between clusters, not across them.

All signal pins are 0.100 x 0.024 um on the track grid and touch the die edge.
Positions are those of the released cluster's LEF abstract.

========== ====== ======================================================= ===== =====================================
edge       layer  ports                                                   pins  position
========== ====== ======================================================= ===== =====================================
west       M4     ``ahb_*``, ``hclk``, ``hresetn``, ``rst_n``,            102   y from 80.364 to 168.012 um, across
                  ``step_start``, ``step_done``                                 the spine
west       M4     ``clk``                                                 1     y = 2.700 um, the southwest corner
north      M5     ``bool_in[63:0]``, ``bool_out[63:0]``                   128   x from 12.348 to 461.484 um
south      M5     ``scan_en``, ``test_mode``, ``scan_in[8:0]``,           20    x from 14.364 to 233.580 um
                  ``scan_out[8:0]``
over all   M9     ``VDD``, ``VSS``                                        72    under the bumps, see Supply and bumps
========== ====== ======================================================= ===== =====================================

On the west edge the ports run from north to south in this order: ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr``, ``ahb_hwdata``, ``hclk``, ``hresetn``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``rst_n``, ``step_start`` and ``step_done``.
On the north edge the 32 Boolean pins above lane column *c* (0 to 3) belong to lanes *c* and *c* + 4, the north lane's first, and lane *i* owns bits 8\ *i* to 8\ *i* + 7 of both buses.

Inside the outline the lanes stand on a fixed pitch.

============================= ===================== ================= ===========
instances                     west edge (um)        south edge (um)   orientation
============================= ===================== ================= ===========
``u_lane_0`` to ``u_lane_3``  10.368 + 114.048 *c*  169.020           R0
``u_lane_4`` to ``u_lane_7``  10.368 + 114.048 *c*  5.400             MX
============================= ===================== ================= ===========

Lane *i* stands in column *c* = *i* mod 4, and the MX row turns every lane's pin edge toward the spine.
Memory ``u_pmem_i`` feeds lane *i* and stands at the west end of the column for a north lane and at the east end for a south lane.

Port timing
-----------

Port budgets count from the mean clock arrival at the cluster's own registers of each clock, as stated in Osakor-RNM interface, section Cluster ports.
The lanes' registers and the program memories are not part of that mean.
Each budget is the delay allowed outside the cluster, from that reference to an input or from an output to the chip's register.
Every functional port is registered at the cluster edge and is timed against one clock, and the two clocks meet only in the cluster's own synchronizers.

================================================ ======== ============= ===================
ports                                            clock    ``func``      ``scan_shift``
================================================ ======== ============= ===================
``ahb_*`` inputs and outputs, ``hresetn``        ``hclk`` 900 ps        900 ps
``step_start``, ``step_done``, ``rst_n``         ``clk``  380 ps        380 ps
``bool_in``, ``bool_out``                        ``clk``  470 ps        470 ps
``scan_in[7:0]``, ``scan_out[7:0]``              ``clk``  380 ps        3.0 ns
``scan_in[8]``, ``scan_out[8]``                  ``hclk`` 380 ps        3.0 ns
================================================ ======== ============= ===================

The minimum delay is 0 on every port.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.
The setup uncertainty is 28 ps on ``clk`` and 60 ps on ``hclk``, the hold uncertainty 10 ps, and the derates 5% early and late.
The constraints are ``constraints/func/rnm_cluster.sdc`` and ``constraints/scan_shift/rnm_cluster.sdc``.

Clock
-----

``clk`` enters at the southwest corner.
The trunk's first buffer stands beside the pin, and the trunk runs up the west channel and along the spine to four taps, each of which drives the clock pins of one column's two lanes.
``hclk`` enters on the west edge and clocks only the AHB-Lite slave and its side of the crossing.

At the chip level the ``clk`` pin is balanced as a sink with an insertion of 448.3 ps at SS, the mean arrival at the cluster's own port registers from which the port budgets count (the sign-off command's ``clock_latency``).
The lanes' registers are clocked later, up to 518.4 ps at SS without derates, but no port path reaches them.
The Liberty views time each corner from the ``clk`` pin itself, with the cluster's tree inside their arcs.

=================================================== ============ ============ ======== ======================
figure                                              SS           FF           limit    source
=================================================== ============ ============ ======== ======================
mean arrival at the port registers of ``clk``       448.3 ps     291.3 ps              sign-off, estimate
mean arrival at the port registers of ``hclk``      167.6 ps     98.6 ps               sign-off, estimate
latest arrival at any register, lanes included      518.4 ps     348.1 ps     595 ps   flat
earliest arrival at any register                    434.9 ps     280.5 ps              flat
skew over every register, lanes included            83.6 ps      67.7 ps      100 ps   flat
skew inside each lane                               40.2 ps      29.0 ps      80 ps    flat
lane clock pins reached                             286.8 to                           flow, final stage
                                                    293.0 ps
=================================================== ============ ============ ======== ======================

The flat figures time the cluster with every lane's netlist and parasitics under its instance (scripts/check_clock_tree.tcl).
The registers on port paths of ``clk`` lie within 13.7 ps of the mean at SS and 25.9 ps at FF, against 47.2 ps, and the worst clock pin slew at TT is 56.1 ps against 60 ps (sign-off).
At TT the sign-off command reads a mean port-register arrival of 347.6 ps; flat insertion and skew at TT are not recorded.

======================================= ======================= ==============
check                                   slack                   source
======================================= ======================= ==============
setup at SS, ``func``                   +10.1 ps                sign-off, estimate
setup at SS, ``scan_shift``             +315.9 ps               sign-off, estimate
hold at FF, SS and TT, both modes       +7.8, +20.6, +14.5 ps   sign-off, estimate
flat setup at SS, ``func``              +2.3 ps                 flat
flat hold at FF, ``func``               +7.8 ps                 flat
flat setup and hold, ``scan_shift``     +315.9 ps, +7.8 ps      flat
======================================= ======================= ==============

The sign-off run times the cluster with the lane's Liberty views, and the flat session times it with the lanes' netlists and parasitics.

Supply and bumps
----------------

The cluster takes one supply, ``VDD`` and ``VSS``, with sign-off at 0.63 V.
The M9 straps are 4 um wide and run the full height of the outline, in pairs 8 um apart, ``VDD`` at x = 16 + 20\ *k* um and ``VSS`` at x = 24 + 20\ *k* um (*k* = 0 to 22), so every 16 um bump pad covers one strap of each net.
The abstract's supply pins are the 4 x 16 um pieces of those straps under the bumps, 36 of each net, where the chip's bumps must land.
Below them, M8 straps run east to west every 10 um, and M7 straps run north to south across the lanes.

The cluster expects bumps on a 40 um grid over its whole outline, bump (*i*, *j*) at (20 + 40\ *i*, 20 + 40\ *j*) um, ``VDD`` where *i* + *j* is even and ``VSS`` where it is odd.
The outline holds 12 x 6 = 72 bumps, 36 of each net.
The chip's bump array must land on these points with the same assignment of nets.
Clusters stepped by whole numbers of bump pitches keep it only when the two steps, counted in pitches, have an even sum, because an odd sum swaps ``VDD`` and ``VSS``.
The sign-off drop is taken from ideal sources on the M9 straps under each pad, so the drop of the chip's bumps and package adds to it.

The lanes stand on multiples of the M7 strap pitch.
The M7 straps of each net repeat every 10.368 um, with ``VDD`` and ``VSS`` half a pitch apart, and land on the lane's M6 supply straps where they cross.
The lane pitch of 114.048 um is eleven strap pitches, and each lane's origin is a whole number of strap pitches from the cluster's origin (1, 12, 23 and 34), so the straps land at the same points in every lane.
These points are the ``[power] sources`` of ``signoff/rnm_lane.toml``, at which the lane's own drop is signed off.
A lane placed off this pitch would be fed at other points, and its sign-off would no longer hold.
The pitch is also a multiple of 1.728 um, the least common multiple of the 0.054 um site and the M3, M5 and M7 track pitches, so every lane lands on the same sites and tracks.

Power
-----

Power is taken at SS.
Each program memory counts 5 mW on top of its Liberty power, and each lane counts the power of the lane's own run.
The power-virus window covers the issue cycles of one 256-instruction step, in which every slot of every lane issues with random full-scale operands, every memory is read and every export toggles.
The sustained workload runs the 16-state, 4-input model step after step (``+test=sustained``).

=========== ======== ================= ================= ===========================================
workload    power    VDD drop          VSS drop          source
=========== ======== ================= ================= ===========================================
power virus 182.8 mW 9.74 mV (1.55%)   8.48 mV (1.35%)   sign-off, estimate
sustained   117.9 mW 6.04 mV (0.96%)   5.62 mV (0.89%)   the project's IR flow, estimate
=========== ======== ================= ================= ===========================================

One lane takes 13.2 mW under the power virus (sign-off) and 5.90 mW under the sustained workload (the project's IR flow), and both cluster figures include eight lanes.
The lane's own drop is 1.66 mV on ``VDD`` and 1.80 mV on ``VSS`` under the power virus, and 1.40 mV and 1.50 mV sustained.
The cluster's share of the drop is 2.0% (12.6 mV), and the lane's 0.4%.
Added at the lane's supply node and scaled to 1.25 times the power, the two levels reach 14.25 mV on ``VDD`` and 12.85 mV on ``VSS`` under the power virus, and 9.30 mV and 8.89 mV sustained, against 19 mV.
The IR maps of both workloads are in ``runs/``, and runs/hot_spots.rst records the hot spots and what cleared them.

Resets
------

Both resets are active low and synchronous, and the cluster holds no reset synchronizer.
The chip's reset controller must assert and release ``rst_n`` on a ``clk`` edge and ``hresetn`` on an ``hclk`` edge, each with its clock running.
Each reset is timed as an input of its own clock with the budget above.
Either may be asserted alone and in either order, with the outcomes given in Osakor-RNM interface, section Resets.

============ ============== =============== =======
reset        ``clk`` cycles ``hclk`` cycles minimum
============ ============== =============== =======
``rst_n``    8              3.8             7.5 ns
``hresetn``  4.2            2               4.0 ns
============ ============== =============== =======

Every port accepts a transfer in the first cycle after its reset ends.
Every AHB-Lite transfer taken while the ``hclk`` side still sees the core domain in reset ends with ERROR.
Program memories and state files are not reset, and every program initializes the accumulators that it reads (Osakor-RNM interface, section Program rules).
The host brings a cluster up in this order:

1. Run ``clk`` and ``hclk``, and hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths.
2. Release each reset on an edge of its own clock.
3. Write the program memories (at 0x0000 + 0x1000 × lane, four 32-bit words an instruction) and every state entry that a program reads (at 0x8000 + 0x200 × lane).
4. Write each lane's PWL, comparator and import registers, the crossbar selects ``XBAR0`` to ``XBAR7``, and ``START`` and ``LENGTH``.
5. Drive ``step_start`` high for one ``clk`` cycle for each step. ``step_done`` pulses once for each step that completes.

The four-state reset check passed in four reset orders at the minimum lengths. It runs on the RTL, not on the netlists.

Scan
----

Both clock domains have full scan, and every clock gate is held open by ``test_mode`` and ``scan_en``.

============== ========================== ========== =================================================================
mode           ``scan_en``, ``test_mode`` clocks     use
============== ========================== ========== =================================================================
``func``       0, 0                       943 ps,    normal operation
                                          2.0 ns
``scan_shift`` 1, 1                       10 ns,     shift through all nine chains at once
                                          10 ns
============== ========================== ========== =================================================================

Capture has no constraint set of its own and is not simulated.

============ ======== ================================= =========================================================
chain        clock    ports                             contents, from ``scan_in``
============ ======== ================================= =========================================================
0 to 7       ``clk``  ``scan_in[k]``, ``scan_out[k]``   a top segment, then chain *k* of the lanes in the
                                                        order 0, 1, 2, 3, 7, 6, 5, 4, with eight lockup latches
8            ``hclk`` ``scan_in[8]``, ``scan_out[8]``   the ``hclk`` registers
============ ======== ================================= =========================================================

Each lane chain holds 494 or 495 flops.
The lockup latches are open while ``clk`` is low and hold each chain's bit for half a cycle ahead of the lane's own tree.
The kit's scan flop has only an inverting output, so a chain can invert its data, and the polarity of each chain is that of the netlist as stitched.
``scripts/scan_shift.py`` traces every chain's length and polarity from a netlist, and the shift of all nine chains passed on the released cluster.

===== ====== ======= =========
chain flops  lockups inverting
===== ====== ======= =========
0     4,325  8       yes
1     4,334  8       no
2     4,325  8       yes
3     4,334  8       no
4     4,334  8       no
5     4,325  8       yes
6     4,334  8       no
7     4,334  8       no
8     95     0       yes
===== ====== ======= =========

A shift takes the longest chain's 4,334 cycles, and the cluster holds 34,740 scan flops and 64 lockup latches.

Views
-----

``make views`` writes the hand-off views of both levels from their routed databases into ``build/views/rnm_lane`` and ``build/views/rnm_cluster``, and ``make views-check`` reads every view back.
Each Liberty view is written in an OpenROAD session of its own, from the level's SDC without a driving cell on the clock ports, and times both modes with ``scan_en`` and ``test_mode`` left free.
The platform has one extraction rule set, so the SPEF files of the three corners hold the same parasitics.

================ =================================== ============================================================
view             file, ``LEVEL`` = ``rnm_lane`` or   contents
                 ``rnm_cluster``
================ =================================== ============================================================
layout           ``LEVEL.gds``                       the streamed layout, the cluster's with the lanes merged and
                                                     the program memories as empty cells
abstract         ``LEVEL.lef``                       outline, pins, obstructions and supply pins (the lane's M6
                                                     straps, the cluster's M9 straps)
timing           ``LEVEL_slow.lib``,                 SS, TT and FF, one set for both modes
                 ``LEVEL_typical.lib``,
                 ``LEVEL_fast.lib``
netlist          ``LEVEL.v``                         the routed netlist, physical-only cells removed
parasitics       ``LEVEL_slow.spef``,                extracted from the routed layout, one file a corner
                 ``LEVEL_typical.spef``,
                 ``LEVEL_fast.spef``
constraints      ``LEVEL_func.sdc``,                 the level's SDC of each mode
                 ``LEVEL_scan_shift.sdc``
================ =================================== ============================================================

The kit gives ``fakeram_256x128`` an abstract and a typical timing view but no layout, so the cluster's GDS holds each of the eight program memories as an empty cell of that name.
The chip must merge the memory's own layout into those cells.
The cluster's DRC and LVS ran without the memories' contents, so neither checked a memory's shapes or their spacing to the cluster's wires.

The cluster's views are made with the released lane's views.
``make views-check`` read all 17 views back without an error in the release run.
In the SS view the ``clk`` pin's ``min_clock_tree_path`` (389.2 and 413.3 ps, rise and fall) is larger than its ``max_clock_tree_path`` (267.6 and 285.1 ps), as OpenROAD's model writer gave them, while the FF view's pair is in order (263.1 and 277.0 ps against 342.9 and 369.8 ps).
The chip should balance the ``clk`` pin of release 1.0 with the latency given under Clock, not with these arcs.
The views that the flow now writes measure both paths over every clock sink with each lane's own tree added, and ``make views-check`` holds each within 10 ps of the flat tree's earliest and latest arrival at every corner.
The lane's LEF holds its pins on the spine edge on M3 and M5 and its obstructions on M1 to M6.

Open items
----------

``signoff/pending`` is empty, and both levels pass the sign-off command with its release bars.
What remains for the chip is listed here.

- The worst data slew at SS reads 0.25 ns on one pin of the cluster (``_36900_/A``), at the SDC's 250 ps limit to the command's rounding, so that pin has no margin.
- The lane's abstract leaves its 1.08 um core margin open on every layer, though the lane has no shape there. A router that drops into the margin can still short against the edge of the lane's obstruction, which the cluster's ECO blocks where it finds one (runs/rnm_cluster_route_7.rst), and a chip that places the lane's abstract has no such step.
- The program memories are empty cells in the cluster's GDS (see Views).
- Release 1.0's SPEF files leave 10 unused input ports at each level without parasitics, and its cluster holds ``scan_en`` by case analysis in ``scan_shift``, so the cluster's scan enable tree is not timed.
- The program memories' timing and power are the views' own estimates, with 5 mW added to each memory.

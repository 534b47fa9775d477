Cluster route 3: clock balance on the global routes, detailed route and sign-off
================================================================================

The cluster was rebuilt from its floorplan on the views of lane route 3 (``make cluster-route
LANE_ABSTRACT_ODB=build/rnm_lane/final.odb LANE_ABSTRACT_SPEF=build/rnm_lane/views/rnm_lane_%.spef``), with the
layer settings of route 2, on 8 threads (12 for detailed routing).

Clock balance
-------------

The first tree of this placement ended over its limits (616.7 ps insertion, 115.5 ps skew). Without the step that
moved late leaves one level up, which the tree step then had, it was worse::

   balance pass 0: leaves 456.9 to 554.2 ps, lanes 539.7 539.7 537.9 538.0, target 539.7 ps
   balance pass 5: leaves 529.8 to 619.2 ps, lanes 539.7 539.7 537.9 538.0, target 539.7 ps
   clk skew over every flop, lanes at 165.5 to 238.8 ps inside: 131.5 ps, largest insertion 632.6 ps

The latest leaf grew by one buffer delay (16 ps) in each pass. A leaf net of the register trees can drive buffers of
the tree below it as well as registers, and the delay buffer took every load of the net, so the branches below it
slipped a buffer a pass. The delay buffer now takes only the net's registers and memories (``-load_pins``), and the
step that moved leaves up is gone. The memories, whose clock pins are then moved to an earlier net of the tree,
loaded that net with their pin and wire and slowed the registers below it by up to 40 ps (594.9 ps and 93.8 ps after
the memory step). Each memory now has a buffer of its own beside that net's driver::

   balance pass 5: leaves 529.7 to 554.2 ps, lanes 539.7 539.7 537.9 538.0, target 539.7 ps
   clk skew over every flop, lanes at 165.5 to 238.8 ps inside: 75.3 ps, largest insertion 576.4 ps

On the global routes the same tree read 613.2 ps insertion and 107.1 ps skew. Every late register sat on a leaf that
had taken balance buffers (``net12156`` at 602.9 ps, ``net12590`` at 596.0 ps), and the lanes' pins came 10 to 15 ps
later than on the placement estimate. The placement estimate had undercounted the buffers' wires, so
``flow/cluster/clock_trim.tcl`` now routes the tree globally, removes the balance buffer that drives each leaf more
than 12 ps after the lanes' latest mean flop arrival, and saves the database::

   clock trim: target 574.6 ps, 35 balance buffers removed

Removing them inside the routing session left the resizer's parasitics inconsistent (``[ERROR EST-0104]
inconsistent parasitics state`` at the next repair), so the global route starts again in a session of its own.

Global route
------------

The route had no overflow. A last round of slew, setup and hold repair after the hold buffers took setup from
-58.2 ps (after the hold buffers and their reroute) back to the margin::

   Total          7795207       1099114           14.10%             0 /  0 /  0
   worst slack max 10.9
   worst slack min 9.3
   clk skew over every flop, lanes at 165.5 to 238.8 ps inside: 82.2 ps, largest insertion 594.8 ps

The largest insertion is a lane's latest flop (356.0 ps at the pin and 238.8 ps inside), 0.2 ps inside the limit.

========================================= ================== ================== ==================
figure (flow estimate, SS)                first tree         balanced tree      global route
========================================= ================== ================== ==================
largest insertion, lanes included         616.7 ps           576.4 ps           594.8 ps
skew over every flop, lanes included      115.5 ps           75.3 ps            82.2 ps
setup, hold                               \-                 +10.1, +9.8 ps     +10.9, +9.3 ps
overflow                                  \-                 \-                 0
hold buffers                              \-                 3,582              3,582 + 487
========================================= ================== ================== ==================

These figures rest on the lane's views and on estimated wire parasitics.

Detailed route and fill
-----------------------

Detailed routing on M2 to M7 took 36.9 minutes on 12 threads and ended with one violation after its tenth pass
(13,254 after the first)::

   violation type: Short
   	srcs: inst:u_lane_0 net:net12089
   	bbox = (119.9250, 177.9840) - (120.2580, 178.0160) on Layer M6

``net12089`` is a scan link from a hold buffer in the 3 um channel east of ``u_lane_0`` (x 122.47 um) to
``u_pmem_4.line_ready`` in the spine, and its M6 wire clips the lane's east edge. It is left for the ECO stage.
``check_antennas`` found no violation, as the kit has no antenna rules. The filler step first stopped with
``[ERROR DPL-0050] No fillers found for LVTN``, since the cluster placed fillers of one threshold only. It now places
the fillers of all three, as the lane does.

With its own extraction (one corner of rules for both timing corners), the filled database read::

   wns max -16.7
   tns max -69.2
   worst slack min 5.2
   u_pmem_7.write_line[80]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1346.9 1363.6  -16.7 (VIOLATED)
   u_crossbar.importer[7].channel_register[0].data[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1336.0 1349.6  -13.6 (VIOLATED)
   clk skew over every flop, lanes at 165.5 to 238.8 ps inside: 94.2 ps, largest insertion 570.2 ps

Setup at the slow corner lost 27.6 ps from the global-route estimate on the memory write lines and the crossbar's
import registers, and 51 pins are over the 320 ps slew limit by up to 29.5 ps. These are for the ECO stage on the
routed database. The clock insertion and skew stay within their limits on these parasitics.

========================================= ================== ==================
figure (flow, SS)                         global route       routed, extracted
========================================= ================== ==================
setup WNS, TNS                            +10.9 ps, 0        -16.7 ps, -69.2 ps
hold WNS (FF)                             +9.3 ps            +5.2 ps
largest insertion, skew (lanes included)  594.8, 82.2 ps     570.2, 94.2 ps
router violations                         \-                 1 (short on M6)
========================================= ================== ==================

Sign-off
--------

``signoff run signoff/rnm_cluster.toml -j 12 --out build/signoff/rnm_cluster`` ran whole in 50 minutes, with the
lane's passing run beside it::

   SIGNOFF FAIL rnm_cluster (not signed off): 21 passed; failed: equiv, rtl, structure, routing, lvs, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 3015 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  slack        35 of 36 items passed, 823 s
         fail setup/func/SS: -0.016726 ns (at least 0), u_access.address[3]$_DFF_P_/QN to u_pmem_7.write_line[80]$_DFF_P_/D; 11 of 9127 endpoints miss, by 0.06921 ns in all
   FAIL  electrical   7 of 13 items passed, 822 s
         fail slew/func/SS: 47 pins over; worst place10727/A 0.3495 ns (at most 0.32), _35055_/A2 0.3463 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1156 s
         fail slew/func/TT: 110.27 ps (at most 60), scan_lockup_0_3/CLK; 8 of 3148 pins over
   FAIL  routing      5 of 6 items passed, 1925 s
         fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_lane_0 and net12089 at 120.091 178.000 um
   FAIL  lvs          6 of 7 items passed, 1117 s
         fail wells: 1064 n-wells reach no tap (fill every row): 407.997,209.25 um, 407.997,227.07 um, ...

Sign-off's setup figure equals the flow's own (-16.7 ps), and hold passes at +5.2 ps. The drop under the power
virus, 25% over, is 9.75 mV on VDD (1.55%) and 8.50 mV on VSS (1.35%) at 183.8 mW, with each lane counted at its own
run's 13.22 mW, inside the cluster's 2% limit. DRC ran on 240 of the die's 1,200 windows.

Three failures were in the configuration, not the layout, and each passed when rerun alone (``--only structure``,
``--only equiv``, ``--only rtl``, each with its own ``--out``):

- structure: ten AHB-Lite inputs that the slave ignores (``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hburst``,
  ``ahb_hprot``, as ``doc/interface.rst`` states) are now listed under ``[[allow]]``.
- equiv and rtl: the lanes' ``scan_in`` pins, tied low in the RTL, are driven by the lockup latches in the layout.
  ``[[inserted]]`` ``ports`` takes only the netlist's ports (``u_lane_*/scan_in*`` matches no port of the final
  netlist), so the pins are held low with ``scan_en`` for the comparison, since a lane reads them only in shift.

The wells failure lies at x 408 um, y 195 to 227 um, inside the outline of the north-east lane, whose own run passes
the same check on the same GDS. Its cause was not found in this run. The other misses (setup on 11 endpoints, 47
slew pins, 8 lockup latch clock pins at TT, one router short) are left for an ECO stage on the routed database,
which is not written yet. The record row needs a whole run with ``--record`` once they are cleared.

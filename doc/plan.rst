Osakor-RNM plan
===============

Osakor-RNM is the real-number model cluster of the analog emulation chip.
It evaluates fixed-point state-space and piecewise-linear models of analog blocks in eight identical lanes, which run in lockstep from eight program memories under one step sequencer.
The cluster is built in ASAP7 for 1.06 GHz from about 232,000 placed instances and eight SRAM macros.
The lane is hardened once as a partition and placed eight times.
The flow is OpenROAD-flow-scripts through synthesis, followed by the project's Tcl stages.

What is seen at the ports and registers of both levels is specified in Osakor-RNM interface. Where this plan and that specification differ, the interface governs.

Levels and names
----------------

========================= ==========================================================================
item                      name
========================= ==========================================================================
partition                 ``rnm_lane``, placed as ``u_lane_0`` to ``u_lane_7``
top level                 ``rnm_cluster``
program memories          ``u_pmem_0`` to ``u_pmem_7``, each a ``program_memory`` wrapper around the
                          macro ``fakeram_256x128``
clocks                    ``clk`` (core, 943 ps) and ``hclk`` (AHB-Lite, 2.0 ns, asynchronous)
resets                    ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``, both active low
modes                     ``func`` and ``scan_shift`` (both clocks at 10 ns, ``scan_en`` and
                          ``test_mode`` high)
sizing parameter          ``SLOTS`` in ``rnm_pkg``, multiply-add slots per lane, 4 (3 allowed)
bench runs                plusargs of ``rnm_cluster_tb``, for example ``+test=power_virus`` and
                          ``+test=sustained``
sign-off configurations   one for each level, named after it, each including its locked limits
========================= ==========================================================================

Lane *i* is fed by memory *i* and exports nets 2\ *i* and 2\ *i* + 1.
Clock gates and synchronizers are used only through the wrappers ``clock_gate`` and ``sync_2ff``.

======================= =====================================================================
lane unit               contents
======================= =====================================================================
``lane_decode``         instruction register, decode, predicate
``lane_state_file``     32 x 24-bit entries, four read and two write ports, flip-flops behind
                        per-entry clock gates
``lane_multiplier``     16 x 24 signed multiplier in two stages, one for each slot
``lane_accumulator``    sixteen 40-bit saturating accumulators
``lane_round_saturate`` rounding and saturation from 40 to 24 bits
``lane_pwl``            eight breakpoints, nine segments of slope and offset, and a multiplier
``lane_compare``        eight hysteresis comparators with upper and lower thresholds
``lane_import``         the two import channels into write port 1
``lane_config``         PWL, comparator and import registers
======================= =====================================================================

The top contains the AHB-Lite slave (``ahb_slave``), the core side of the crossing (``core_access``), the step sequencer, the cluster registers, the export crossbar, the configuration bus to the lanes (``config_bus``) and the Boolean edge registers (``bool_io``).

Lane
----

Pipeline
~~~~~~~~

Every cycle the lane takes one 128-bit instruction into its input register.
That cycle is the issue cycle, and the stages below follow without a stall or interlock.

===== =========================================================================================
cycle stage
===== =========================================================================================
0     issue, the instruction is held in the input register
1     decode, four state-file reads and the predicate
2     first multiply stage, and the PWL finds its segment
3     second multiply stage, and the first stage of the PWL multiply
4     slot products summed into the selected accumulator, and the second stage of the PWL
      multiply with the offset entered as one more row of its reduction tree
5     round and saturate, with the result captured for export and comparator at the cycle's end
6     write-back through write port 0
===== =========================================================================================

The accumulate loop closes within one clock in cycle 4, and back-to-back instructions can accumulate into one accumulator without a stall.
A write-back is read by an instruction issued 6 cycles after its producer, one cycle inside the required 7.
The PWL knows its segment only at the end of cycle 2, which is why its multiply takes cycles 3 and 4 and meets round and saturate in cycle 5 with the accumulator results.
Write port 1 takes imports and configuration writes. Its arbitration, and the outcome wherever two writes meet, are given in Osakor-RNM interface, section Where requests meet.

Number formats
~~~~~~~~~~~~~~

=========================== ====== =================================================================
quantity                    bits   note
=========================== ====== =================================================================
coefficient                 16     signed, Q1.15 when ``fmt`` = 6
state, import and export    24     signed
product                     40     exact, magnitude at most 2\ :sup:`38`
sum of the slot products    42     four products reach 2\ :sup:`40`
accumulator                 40     saturates on every add
PWL value                   40     exact
result                      24     rounded half up after a right shift of 9 + ``fmt``, then saturated
=========================== ====== =================================================================

Four products of (-2\ :sup:`15`) x (-2\ :sup:`23`) sum to 2\ :sup:`40`, which a 40-bit adder would wrap to zero.
The slot products are therefore summed at 42 bits, and the accumulator clamps to 40 bits on every add inside its one-cycle loop.
The shift of 9 to 16 bits gives the coefficient as many fraction bits.
A Q1.15 coefficient uses ``fmt`` = 6, and its product with a state keeps the state's scale. ``fmt`` = 0 gives coefficients a range of ±64 and ``fmt`` = 7 a range of ±0.5.

Instruction width
~~~~~~~~~~~~~~~~~

The instruction layout is given in Osakor-RNM interface, section Instruction.
Each slot takes 22 bits (16 coefficient, 5 operand address and 1 enable), and the common controls take 30.
Four slots fill 4 x 22 + 30 = 118 bits and leave 10 reserved, 128 in all.
With ``SLOTS`` = 3 the fourth slot's 22 bits become reserved and no other field moves.
Five slots would need 110 bits of slots and 31 of controls, because the PWL slot field grows to 3 bits.
The 141 bits do not fit the 128-bit line of the 256x128 memory. A trial synthesis that calls for five slots returns the plan to review.

Lane outline
~~~~~~~~~~~~

The lane is a 3:2 rectangle (width to height) at 58% utilization.
Utilization is measured on the routed lane as standard cells, taps, clock tree and repair buffers over the core area, with fill and decap excluded, and must come within 2 points of 58%.

===================================================== ===================
step                                                  area (um\ :sup:`2`)
===================================================== ===================
synthesis, 27,000 cells at about 0.11 um\ :sup:`2`    2,970
scan flops, 12% more                                  3,330
clock tree and repair buffers, 8 to 15% more          3,590 to 3,830
routed lane, as planned                               3,800
core area at 58%                                      6,550
===================================================== ===================

A 3:2 core of 6,550 um\ :sup:`2` measures 99.1 x 66.1 um for the planned 27,000 cells.
If the tree and repairs add only 8%, the same outline routes at 55% and falls outside the band.
The outline is therefore set from the first scan-inserted placement and the growth that the first routed run shows, and it is frozen at RTL freeze.
CI holds the placed lane to at most 58% utilization.

At ``SLOTS`` = 4 the first full-size synthesis gave 31,399 cells and 4,090 um\ :sup:`2`, so 99.1 x 66.1 um would place near 67%.
The lane is therefore 110.97 x 73.98 um (274 rows of 0.27 um), which places at 54.7% with scan flops and taps and leaves about 3 points for the clock tree and hold buffers.
Three slots would give 27,658 cells but 118 cycles a step, below the required throughput, so ``SLOTS`` stays at 4.

The instruction register and decode sit along the spine edge.
The state file sits in the middle with two multiplier columns on each side, which keeps the fan-out of the four read ports short.
The accumulators, round and saturate, the comparators and the PWL sit beyond the state file, away from the spine edge.

Every lane pin, the instruction included, is placed on the spine edge on M3 and M5, with the clock pin at the middle of that edge.
The 323 pins of the lane spread over 111 um give one pin per 0.34 um, alternating between M3 and M5 tracks.

Cluster operation
-----------------

Steps and throughput
~~~~~~~~~~~~~~~~~~~~

The step sequencer reads one line from all eight memories each cycle, from ``START`` for ``LENGTH`` lines, and the lanes run in lockstep.
A ``step_start`` that arrives while a step issues is queued one deep.
The queued step's first instruction issues 7 cycles after the previous step's last, and its fetch (address register, memory read and spine register) is hidden in that gap.
The cycles of the handshake are given in Osakor-RNM interface, section Step sequencer.

======================================================== ======
item                                                     cycles
======================================================== ======
issue cycles of the 16-state, 4-input model              80
idle cycles before a queued step's first issue           6
cycles a step                                            86
======================================================== ======

At 1.06 GHz this is 1060 / 86 = 12.3 million steps a second in each lane.
The requirement of about 12 million is held as at least 12.0, which allows at most 88 cycles a step.
The sustained run prints the spacing of ``step_done`` pulses as ``FIGURE step_cycles``.

Scheduling
~~~~~~~~~~

The lane has no interlock, and programs are scheduled when they are compiled.
The rules are given in Osakor-RNM interface, section Program rules, and the reference model flags a program that breaks one.
They follow from three latencies.

A write-back lands 6 cycles after its instruction issues, so an instruction issued 6 or more cycles later reads the new value and one issued sooner reads the old one.
This is fixed timing, and a program may rely on either.
An export of an instruction issued in cycle *j* is written into the importing lane's state file in cycle *j* + 9, or in *j* + 10 when the lane's other import channel goes first.
An instruction issued at *j* + 9 may therefore see either value.
Rule 1 places every read of an imported entry in a step either at most 8 instructions after the first export that feeds it, before any new value can land, or at least 10 after the last, when the newest value has landed.
The 16-state, 4-input model reads its inputs in instructions 16 to 31, before any export of the step can land, and every row of the update uses the same inputs.

Between steps the gap of 7 cycles covers a write-back but not an import.
A step that issues 7 cycles after the previous step's last instruction, as a queued step does, reads the state file in its first three instructions before the exports of the previous step's last three instructions have all landed.
A step that issues 10 or more cycles after that last instruction sees them all.
Rule 2 keeps those reads apart to make a step's result independent of how soon it follows the previous one.
A gap long enough for every import (10 cycles) would make the step 89 cycles long, which is 11.9 million steps a second and below the requirement.
Rule 3 is needed because the accumulators are not reset.

AHB-Lite crossing
~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``hclk`` and accepts 32-bit accesses only.
Each access crosses to ``clk`` through a four-phase request and acknowledge handshake with two-flop synchronizers.
The address, write data and write flag are held stable in ``hclk`` registers for the crossing, and the read data is held in ``clk`` registers for the return.
``ahb_hreadyout`` stays low while a request is in flight.
Because the program memory has no write mask, the core side writes a program word as a read-modify-write of its line.

Resets
~~~~~~

Both resets are synchronous.
The chip's reset controller asserts and releases each on an edge of its own clock with that clock running, and the SDC times each as an input of its clock.
The cluster has no reset synchronizer, so each port accepts a transfer in the first cycle after its reset ends, as AHB-Lite requires of ``hresetn``.
Each domain learns of the other's reset only through a two-flop synchronizer.

The minimum length of ``rst_n`` is 8 ``clk`` cycles and that of ``hresetn`` 2 ``hclk`` cycles.
The table gives each in both clocks.

============ ============== =============== =======
reset        ``clk`` cycles ``hclk`` cycles time
============ ============== =============== =======
``rst_n``    8              3.8             7.5 ns
``hresetn``  4.2            2               4.0 ns
============ ============== =============== =======

Each minimum spans at least two periods of the other clock.
The synchronizer on the other side therefore samples the reset on at least one edge whatever the phase between the clocks.
Only the request and acknowledge flops of the crossing are reset.
The held address, data, write flag and read data are not, so an access in flight at either reset lands whole or not at all.

With ``rst_n`` alone the ``hclk`` side keeps its state and ends every new transfer with ERROR while it sees the core domain in reset.
With ``hresetn`` alone the core domain keeps running and steps are not disturbed, and a write that the core had already sampled is completed.
With both, each side is cleared and a write in flight is done whole or not at all.
The outcome of each case is given in Osakor-RNM interface, section Resets.

Floorplan
---------

Cluster
~~~~~~~

The cluster has two rows of four lanes with a spine between them.
Lanes 0 to 3 form the north row and lanes 4 to 7 the south row, each from west to east, and column *c* holds lanes *c* and *c* + 4.
The north row is placed R0 and the south row MX, and every lane's pin edge faces the spine.

The spine holds the eight memories standing, two in each column beside the lanes that they feed.
The spine also holds the sequencer, the crossbar registers beside the importing lanes, the configuration bus and the instruction registers, with the AHB slave and step handshake at its west end.
The Boolean edge registers are placed in a strip along the north edge, and Boolean nets reach it from the lanes over the north row on M7.
Plain channels between lanes and along the die edges are at most 12 um wide.

The memory's pins are M4 stubs on one vertical edge, with ``rd_out`` in the lowest 37 um when the macro is placed R0.
Each memory is oriented so that its read data faces the lane it feeds, which keeps the 128 read nets clear of its own write pins.

============== ================= ====================
memory feeds   orientation       ``rd_out`` end
============== ================= ====================
north lane     MX or R180        north
south lane     R0 or MY          south
============== ================= ====================

The outline follows from the lane size, the memory height and the channels.
The spine is the memory height of 84 um with a 5 um keep-out above and below.
The built floorplan keeps 2.7 um between the memories and the lane rows (``SPINE_MARGIN``) and a 1.0 um halo round each memory (``MACRO_HALO``), and the cluster floorplan check holds those values.

========== ============================================================= ========
direction  parts (um)                                                    total
========== ============================================================= ========
width      12 + 4 x 99.1 + 3 x 12 + 12                                   456
height     12 + 66.1 + 94 + 66.1 + 12 (south channel to north strip)     250
========== ============================================================= ========

The estimated outline is about 460 x 250 um, and it is set once the lane is hardened.
The lanes take 52,400 um\ :sup:`2` and the memories 11,200 um\ :sup:`2`.
The top's 16,000 instances, near 2,300 um\ :sup:`2` with the same growth as the lane, fill less than a tenth of the spine beside the memories, which leaves room for the clock trunk, the crossbar wiring and decap.

The column pitch must be a multiple of the top's M7 strap pitch, so that the grid lands on every lane alike, and of the 0.054 um site and the M3, M5 and M7 track pitches (0.036, 0.048 and 0.064 um).
The least common multiple of the site and track pitches is 1.728 um.
The M7 strap pitch is chosen as a multiple of 1.728 um, and the column pitch as a multiple of the strap pitch.
With a 99.1 um lane and channels of at most 12 um, the column pitch lies between 99.1 and 111.1 um.

The placed lane of 110.97 x 73.98 um sets the pitch.
The narrowest multiple of 1.728 um above the lane and a 2 um channel that a strap pitch between 8 and 13 um divides is 114.048 um, with M7 straps every 10.368 um and VDD and VSS half a pitch apart.
The channels between lanes are then 3.08 um, and the die of the first placement (run rnm_cluster_place_2) is 475 x 248 um.

================ ======================================================================
edge             ports
================ ======================================================================
west             AHB-Lite, ``hclk``, ``hresetn``, ``rst_n``, ``step_start`` and
                 ``step_done``, within the spine's height
west, south end  ``clk``, within the south channel
north            ``bool_in`` and ``bool_out``, the bits of lane *i* above column *i* mod 4
south, west half ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
================ ======================================================================

Layers
~~~~~~

======== ================================================= ===================================================
layer    lane                                              cluster
======== ================================================= ===================================================
M1, M2   signals and rails                                 signals and rails
M3, M4   signals                                           signals
M5, M6   signals and straps, the M6 straps being the       signals, with straps in the spine and channels
         lane's supply pins
M7       not used                                          signals, and straps over the lanes joined to the
                                                           lane M6 pins
M8, M9   not used                                          power only, with the bumps landing on M9
======== ================================================= ===================================================

The lane grid is symmetric about the lane's horizontal centre line in position and net, and a lane placed MX presents the same straps as one placed R0.

Clock
-----

The ``clk`` pin is at the southwest corner.
The trunk's first buffer stands at the pin and drives up the west channel and along the spine's centre line to the gap after the first column.
From there the trunk runs to the spine's middle and splits as an H-tree, at the gaps between the outer memory pairs and again at the middle of each column.
Each of these four taps drives the clock pins of its column's two lanes straight across the spine, which are at the middle of their spine edges.
Five buffers stand between the pin and a lane, on a path near 560 um long: 125 um in the west channel, 225 um along the spine, 170 um of H-tree and 45 um to a lane pin.

The trunk uses M6 and M7 at four times the least width and double spacing.
Its buffers are placed in the spine and channels, away from the memories and from the lanes' multiplier rows, where the IR drop is highest.
The lane's own tree is deeper than a column's spine tree, so the spine's registers take their clock one stage earlier, from the H-tree branch beside the tap.
The tree builder hangs some registers on upper levels of a tree, and these are moved down to the nearest leaf of the same tree.
Leaves that still end well ahead of the others take a buffer after their driver.
The memories are clocked about 80 ps ahead of the registers, from the spine tree net that arrives nearest to that.
``hclk`` drives only the AHB slave and its side of the crossing, on its own small tree.

===================================== ====================== ======
segment                               limit                  plan
===================================== ====================== ======
lane clock pin to lane flops          350 ps                 280 ps
cluster ``clk`` pin to lane clock pin 595 ps less the lane's 240 ps
cluster ``clk`` pin to any flop       595 ps                 520 ps
skew inside a lane                    80 ps
skew across the cluster               100 ps
===================================== ====================== ======

The plan leaves 75 ps of the cluster's insertion limit and 70 ps of the lane's unused.
When a lane uses all of its 80 ps of skew, the eight lane clock pins and the spine's leaf trees must agree within 20 ps to hold 100 ps across the cluster.

Power
-----

Each rail may drop 3% of 0.63 V (19 mV) at 1.25 times the power-virus power.
Static drop is linear in current, so at the unscaled power that sign-off measures the limit is 19 / 1.25 = 15.2 mV.
The drops of the two levels add, and the limit is divided between them.

================================================= ======= ===========
share                                             mV      % of 0.63 V
================================================= ======= ===========
whole path at 1.25 x power-virus power            19      3.0
whole path at power-virus power                   15.2    2.4
lane, from its M7 landing points to its cells     2.5     0.4
cluster, from the bumps to lane pins and cells    12.6    2.0
================================================= ======= ===========

These are limits rather than targets, and the grid is designed with margin under both.
The lane is fed at the points where the cluster's M7 straps land on its M6 straps (the ``[power] sources`` of the lane's sign-off configuration).
Feeding whole M6 straps would leave the M6 run between two M7 straps out of both levels.
Because the column pitch is a multiple of the M7 strap pitch, these points are the same in every lane.

Bumps sit on a 40 um grid over the whole cluster, the first at (20, 20) um.
A bump is VDD where the sum of its column and row indices is even and VSS where it is odd.
Each feeds the M9 straps under its pad, taken as 16 um square.
The estimated outline holds 11 x 6 = 66 bumps, 33 of each net, and about four lie over each lane.
M8 and M9 are sized for the bump current, and vias are placed at the full cut pitch that the rules allow.

Power is taken at SS, and each program memory counts 5 mW on top of its Liberty power.
The sign-off workload is the power virus (``+test=power_virus``), in which every slot of every lane issues every cycle with random full-scale operands, every memory is read every cycle and every export toggles.
Over a whole run the virus issues in only 256 / 262 = 97.7% of cycles, because a step holds at most 256 instructions and 6 idle cycles follow it.
The power window (``from_ns`` and ``to_ns``, taken from FIGURE lines that the run prints) therefore covers the issue cycles of one 256-instruction step.
The sustained run gives the activity for the second IR map at each level.

Hot spots are cleared with local straps and vias and by moving clock buffers.
The workload, the clock and the lane's function are kept as they are.
Straps added in the lane go over the multiplier rows and the accumulators, which concentrate the current, and along the south edge, and stay off the state file's read fan-out on M5 and M6.
Each is a second M5 pair halfway between the grid's pairs, laid once the tree is built so that the areas are found from the placed cells.
Each hot spot and what cleared it is kept in a run record.

Timing targets
--------------

==================================== =====================================================
item                                 target
==================================== =====================================================
setup corner                         SS, 0.63 V, 100 C
hold corners                         SS and FF
``clk``                              943 ps (1.06 GHz)
``hclk``                             2.0 ns, asynchronous to ``clk``
scan shift                           10 ns on both clocks
setup uncertainty                    28 ps on ``clk``, 60 ps on ``hclk``
hold uncertainty                     10 ps
on-chip variation                    5% early and late, on cells and nets
AHB-Lite ports                       900 ps in and out
Boolean nets                         470 ps in and out
``step_start`` and ``step_done``     380 ps
port drive and load                  ``BUFx4_ASAP7_75t_R`` and 5 fF
crossings between the clocks         ``set_max_delay`` of at most 943 ps without clock
                                     latency, and no hold check
==================================== =====================================================

Port budgets count from the mean clock arrival at the port registers.
Every functional port is registered at the cluster edge, and no port path enters a lane.
Every timing exception has its reason written beside it in the SDC.

Test
----

Both domains have full scan.
Every clock gate has a test enable driven from ``scan_en`` and ``test_mode``, which holds the gates open in shift.
The kit's scan flop has no asynchronous reset, which suits the synchronous resets, and no flop with an asynchronous reset is used.
It has only a QN output. Data can therefore invert along a chain, and the scan shift simulation expects each chain's polarity as inserted.

=============== ======== =================================================================
chain           clock    path
=============== ======== =================================================================
lane, 0 to 7    ``clk``  inside the lane
cluster, 0 to 7 ``clk``  a top segment, then chain *k* of the lanes in the order 0, 1, 2,
                         3, 7, 6, 5, 4, with eight lockup latches between the trees
cluster, 8      ``hclk`` the ``hclk`` flops
=============== ======== =================================================================

The lockup latches absorb the skew between the lanes and the top during shift.
No chain ends on a synchronizer's first stage.
SLVT cells are at most 25% of the instances at each level.

Lane port budgets
-----------------

Every lane port runs from a register on one side of the lane edge to a register on the other, so each path shares one clock period between the top and the lane.
The period less the setup uncertainty, 943 - 28 = 915 ps, is split evenly, which gives each side 450 ps after rounding down.
The top's side needs about 270 ps (clock-to-output about 70 ps, a spine wire of about 100 ps and up to 100 ps of skew), and the lane's side about 150 ps (an input buffer and wire, 47 ps of setup and the uncertainty), so both halves hold margin.

======================================================== ========= ======================== ===========================
port                                                     direction functional (min, max)    scan shift (min, max)
======================================================== ========= ======================== ===========================
``instr``, ``instr_valid``, ``import_*``, ``cfg_*`` in   in        0, 450 ps                0, 5 ns
``bool_in``, ``rst_n``, ``scan_en``, ``test_mode``       in        0, 450 ps                0, 5 ns
``export_*``, ``cfg_rdata``, ``bool_out``                out       0, 450 ps                0, 5 ns
``scan_in`` / ``scan_out``                               in / out  0, 450 ps                0, 5 ns
======================================================== ========= ======================== ===========================

The budgets count from the mean clock arrival at the lane's registers, and every port has a BUFx4_ASAP7_75t_R driver and a 5 fF load, as the cluster's ports do.

Limits held by the project's scripts
------------------------------------

The sign-off command does not measure every target.
The limits below are held by the project's own scripts and the testbench, and a miss stands in the pending list with its figure until it is met.

=========================================================== ============================================================
limit                                                       held by
=========================================================== ============================================================
SLVT at most 25% of the instances at each level             netlist count at each level
lane placed utilization at most 58%                         ``scripts/check_floorplan.tcl`` on the placed lane, in CI
                                                            (``make lane-check``)
lane routed utilization 58% within 2 points, 3:2 outline    routed lane record
lane pin edge and layers, core margin, chains, M1 to M6     ``scripts/check_floorplan.tcl``, in CI
cluster channels at most 12 um                              ``scripts/check_channels.tcl`` after global placement in
                                                            CI (``make cluster-check``) and on the routed cluster in
                                                            sign-off (``make own-checks-physical``)
memory keep-outs, memory sites and read-data ends           ``scripts/check_cluster_floorplan.tcl`` after global
                                                            placement in CI (``make cluster-check``) and on the
                                                            routed cluster in sign-off (``make own-checks-physical``)
lane sites, orientations and M7 feed points, pin sides      ``scripts/check_cluster_floorplan.tcl``, in CI and sign-off
cluster scan chains, lockup latches and scan enable         ``scripts/check_cluster_floorplan.tcl``, in CI and sign-off
cluster layer settings, M8 and M9 straps, supply pins       ``scripts/check_cluster_floorplan.tcl``, in CI and sign-off
cluster signal wires up to M7, only power on M8 and M9      ``scripts/check_cluster_floorplan.tcl`` on the routed
                                                            cluster, in sign-off only (``make own-checks-physical``)
insertion delay and skew of the clock table                 flat timing across both levels
timing across the lane boundary                             flat timing across both levels
latencies of 7 and 5 cycles, one-cycle accumulator          testbench
at least 12.0 million steps a second                        ``test=sustained``
every scan chain shifts                                     scan shift simulation
no control output unknown after reset                       four-state Icarus simulation
IR drop under the sustained workload                        IR maps at each level
=========================================================== ============================================================

Osakor-RNM interface
====================

The cluster ``rnm_cluster`` is programmed and observed over an AHB-Lite slave on ``hclk`` and runs its models on ``clk``.
A step is started on ``step_start`` and its end is signalled on ``step_done``.
Each of the eight lanes ``rnm_lane`` drives eight Boolean nets to the fabric and reads eight back.
This document gives what is seen at the ports and registers of both levels, and the outcome wherever requests meet on one address or resource.

Conventions
-----------

Cycle *n* of ``clk`` is the clock period that begins at edge *n*.
A register "holds a value in cycle *n*" when it was loaded at edge *n*.
A state-file write "in cycle *n*" is loaded at the edge that ends cycle *n*, so a read in cycle *n* returns the old value and a read in cycle *n* + 1 the new one.
All values are two's complement unless stated otherwise.

Cluster ports
-------------

============================ ===== ======== ======== ==============================================
port                         dir   width    clock    function
============================ ===== ======== ======== ==============================================
``clk``                      in    1                 core clock, 943 ps, pin at the southwest corner
``rst_n``                    in    1        ``clk``  core reset, active low, synchronous
``hclk``                     in    1                 AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
``hresetn``                  in    1        ``hclk`` AHB reset, active low, synchronous
``ahb_hsel``                 in    1        ``hclk`` slave select
``ahb_haddr``                in    16       ``hclk`` byte address
``ahb_hwrite``               in    1        ``hclk`` write when high
``ahb_htrans``               in    2        ``hclk`` transfer type
``ahb_hsize``                in    3        ``hclk`` transfer size, only 3'b010 (word) is accepted
``ahb_hburst``               in    3        ``hclk`` not used by the slave
``ahb_hprot``                in    4        ``hclk`` not used by the slave
``ahb_hwdata``               in    32       ``hclk`` write data
``ahb_hready``               in    1        ``hclk`` previous transfer complete on the bus
``ahb_hrdata``               out   32       ``hclk`` read data
``ahb_hreadyout``            out   1        ``hclk`` transfer complete
``ahb_hresp``                out   1        ``hclk`` 1 for ERROR
``step_start``               in    1        ``clk``  start a step, sampled on every edge
``step_done``                out   1        ``clk``  one-cycle pulse for each completed step
``bool_in``                  in    64       ``clk``  Boolean nets from the fabric, lane *i* owns bits 8\ *i* to 8\ *i* + 7
``bool_out``                 out   64       ``clk``  comparator outputs, lane *i* owns bits 8\ *i* to 8\ *i* + 7
``scan_en``                  in    1                 scan shift enable
``test_mode``                in    1                 test mode, holds clock gates open with ``scan_en``
``scan_in``                  in    9                 scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
``scan_out``                 out   9                 scan chain outputs
============================ ===== ======== ======== ==============================================

Every functional input and output is registered at the cluster edge.
Port timing on each clock counts from one reference, the mean clock arrival at the cluster's own registers of that clock.
The lanes' registers and the program memories are not part of that mean, whether the lanes are timed as macros or flat.
An input delay or output delay given for a port of the cluster is measured from that arrival.
``step_start`` is taken as a level on each edge, so the host drives it high for one ``clk`` cycle for each step.
In functional operation ``scan_en`` and ``test_mode`` are low.
In scan shift ``test_mode`` is held high for the whole test, and the cluster's constraints hold ``scan_en`` high as well.
``scan_en`` reaches the scan flops of both clocks through one buffer chain, so the cluster's sign-off does not time it from the port, while each lane times its own ``scan_en`` against the lane's budget below.

Address map
-----------

The slave decodes ``ahb_haddr[15:0]``. Bits [1:0] are ignored.

=================== =================================== ==========================================
address             contents                            decode
=================== =================================== ==========================================
0x0000 to 0x7FFF    program memories                    lane = [14:12], line = [11:4], word = [3:2]
0x8000 to 0x8FFF    lane configuration and state files  lane = [11:9], register = [8:2]
0x9000 to 0x9FFF    cluster registers                   register = [11:2]
0xA000 to 0xFFFF    none                                every access ends with ERROR
=================== =================================== ==========================================

Program memories
~~~~~~~~~~~~~~~~

Each lane has a 256-line program memory of 128-bit instructions.
Word *w* of a line holds instruction bits 32\ *w* + 31 to 32\ *w*.
A read returns the addressed word.
A write replaces exactly the addressed word and leaves the other three words of the line unchanged.
The core domain reads the line, replaces the word and writes the line back before it acknowledges the write, because the memory has no write mask.
There is no grouping of writes, so words may be written in any order and any number.
Memory contents are not reset.

Lane registers
~~~~~~~~~~~~~~

Lane *i* occupies 0x8000 + 0x200 × *i*. The register number is ``ahb_haddr[8:2]``; the byte offset is four times that.
Values are stored at the width given. Reads return the value sign-extended to 32 bits, or zero-extended where the table says unsigned.
Writes take the low bits of ``ahb_hwdata``.

============ ============ ===== ====== ======================================================
register     offset       width reset  contents
============ ============ ===== ====== ======================================================
0x00 to 0x1F 0x000-0x07C  24    none   state file entries 0 to 31
0x20 to 0x27 0x080-0x09C  24    0      PWL breakpoints 0 to 7
0x28 to 0x30 0x0A0-0x0C0  16    0      PWL slopes of segments 0 to 8
0x38 to 0x40 0x0E0-0x100  24    0      PWL offsets of segments 0 to 8
0x48 to 0x4F 0x120-0x13C  24    0      comparator upper thresholds 0 to 7
0x50 to 0x57 0x140-0x15C  24    0      comparator lower thresholds 0 to 7
0x58         0x160        6     0      import channel 0: bits [4:0] destination entry, bit 5 enable (unsigned)
0x59         0x164        6     0      import channel 1: as channel 0 (unsigned)
0x5A         0x168        8     0      comparator outputs, read only (unsigned)
============ ============ ===== ====== ======================================================

Other register numbers read as zero and ignore writes.
The state file and the accumulators are not reset. The testbench and the host write every state entry that a program reads.

Cluster registers
~~~~~~~~~~~~~~~~~

====== ============= ===== ======= ===================================================================
offset name          width reset   contents
====== ============= ===== ======= ===================================================================
0x9000 ``START``     8     0       program line of a step's first instruction
0x9004 ``LENGTH``    9     1       instructions in a step, 1 to 256; a write of 0 or above 256 ends
                                   with ERROR and leaves the register unchanged
0x9008 ``STATUS``    3     0       bit 0 running, bit 1 queued, bit 2 overrun; writing 1 to bit 2
                                   clears it, the other bits are read only
0x900C ``STEPS``     32    0       steps completed since ``rst_n``, read only, wraps
0x9010 ``XBAR0``     8     0       import selects of lane 0: bits [3:0] channel 0, bits [7:4] channel 1
0x9014 ``XBAR1``     8     0       import selects of lane 1
0x9018 ``XBAR2``     8     0       import selects of lane 2
0x901C ``XBAR3``     8     0       import selects of lane 3
0x9020 ``XBAR4``     8     0       import selects of lane 4
0x9024 ``XBAR5``     8     0       import selects of lane 5
0x9028 ``XBAR6``     8     0       import selects of lane 6
0x902C ``XBAR7``     8     0       import selects of lane 7
====== ============= ===== ======= ===================================================================

Reads are zero-extended, and writes take the low bits of ``ahb_hwdata`` (``LENGTH`` is checked on all 32 bits).
Other offsets in 0x9000 to 0x9FFF read as zero and ignore writes.
All cluster registers are in the ``clk`` domain and are cleared by ``rst_n``.

AHB-Lite slave
--------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY.
Every other transfer has wait states, never more than 16.
A transfer that reaches the core domain waits while its request crosses to ``clk`` and the acknowledge returns, typically five to ten ``hclk`` cycles.
``ahb_hburst`` and ``ahb_hprot`` are ignored, so bursts are served as single transfers.
An ERROR response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.
``ahb_hreadyout`` is low only in the wait states of a transfer that this slave has taken and in the first cycle of its ERROR response, and it is high in every other cycle.
``ahb_hrdata`` is zero in every cycle that does not complete an OKAY read.
``hclk`` may be stopped while no transfer is in flight.

A transfer ends with ERROR, and changes nothing, when any of these holds:

* ``ahb_hsize`` is not 3'b010;
* the address is 0xA000 or above;
* it is a program memory access, or a state file access (lane registers 0x00 to 0x1F), while ``STATUS`` shows a step running or queued;
* it is a write of 0 or of more than 256 to ``LENGTH``;
* the transfer is taken while the ``hclk`` side sees the core domain in reset (see Resets).

Every other transfer ends with OKAY, unless a reset cuts it (see Resets).
Configuration registers other than the state file (PWL, comparators, import controls) and the cluster registers may be written while a step runs.
Such a write takes effect in some ``clk`` cycle of the step, and the program sees it from then on, so the order against the program's own use is free.

Step sequencer
--------------

A step issues ``LENGTH`` consecutive instructions from ``START`` in every lane at once, one a cycle, with line addresses wrapping from 255 to 0.
``START`` and ``LENGTH`` are captured together when a ``step_start`` is accepted and kept with that step, so register writes made after that affect only later steps.

A ``step_start`` sampled at edge *e* is accepted unless a queued step's first instruction issues in cycle *e* + 6 or later.
Instruction 0 of the step then issues in cycle max(*e* + 6, *L* + 7), where *L* is the issue cycle of the previous step's last instruction.
Without a previous step in flight this is cycle *e* + 6.
A step whose ``step_start`` arrives while the previous one issues is queued, and issues 7 cycles after the previous step's last instruction, so the 16-state, 4-input model (80 instructions) completes a step every 86 cycles.
A ``step_start`` that is not accepted is ignored and sets ``STATUS`` bit 2 from edge *e* + 2.

A program-memory write that the core domain starts in cycle *e* or *e* + 1, before ``STATUS`` shows the step, is done first and delays instruction 0 by 1 or 2 cycles.
No other access delays a step.
A step delayed by such a write is not queued, so a ``step_start`` during the delay is accepted and queued behind it.

``step_done`` is high for exactly one cycle, cycle *L* + 11, where *L* is the issue cycle of the step's last instruction.
By then the last write-back of every lane and every import that the step caused have been written.

``STATUS`` bit 0 is set from edge *e* + 2 of the accepted ``step_start`` until the end of the step's ``step_done`` cycle.
Bit 1 is set from edge *e* + 2 of a step accepted behind another until its first line is fetched, 4 cycles before its first issue.
``STEPS`` counts ``step_done`` pulses.

Export crossbar
---------------

Lane *i* exports nets 2\ *i* (its channel 0) and 2\ *i* + 1 (channel 1).
Import channel *c* of lane *k* takes the net that ``XBARk`` selects for it.
An export captured in lane *A* from an instruction issued in cycle *j* is in *A*'s export register in cycle *j* + 6, in the crossbar register in *j* + 7 and in the importing lane's import register in *j* + 8.
It is written to the destination entry in cycle *j* + 9, or *j* + 10 when the lane's other channel is written in *j* + 9.
An enabled import channel writes every value that arrives on its selected net, whatever lane or program exported it.

Boolean nets
------------

``bool_in`` is registered at the cluster edge and again in the lane.
The predicate of an instruction issued in cycle *n* uses the cluster's ``bool_in`` port as sampled at edge *n*, which is the lane's ``bool_in`` port as sampled at edge *n* + 1.
A comparator updated by an instruction issued in cycle *j* changes its ``bool_out`` bit at edge *j* + 7.

Resets
------

Both resets are synchronous and active low. The chip's reset controller asserts and releases each on an edge of its own clock, with that clock running.
There is no reset synchronizer in the cluster, so a port accepts a transfer in the first cycle after its reset ends.

============ ================== ===================================================================================
reset        minimum length     clears
============ ================== ===================================================================================
``rst_n``    8 ``clk`` cycles   sequencer, queued step, ``STATUS``, ``STEPS``, crossbar selects, lane pipelines,
                                configuration registers, comparator outputs, Boolean registers, the core side of the
                                AHB crossing
``hresetn``  2 ``hclk`` cycles  AHB slave state and the ``hclk`` side of the crossing
============ ================== ===================================================================================

The minimum lengths cover at least two periods of the other clock, so each domain sees the other's reset through its two-flop synchronizer, and the crossing is clear before either side starts a new transfer.
An ``rst_n`` first sampled low at edge *f* clears what the table lists for the top level at edge *f* + 2 and for the lanes at edge *f* + 3.
State-file writes of cycles up to *f* + 2 therefore land, and ``bool_out`` and ``step_done`` are low from edge *f* + 2.
The ``hclk`` side sees a change of ``rst_n`` by the fourth ``hclk`` edge after the first ``clk`` edge that samples it, and a transfer taken earlier may see either state.
Program memories, state files and accumulators are not reset.
The address, write data and write flag held for the crossing, and the read data held for its return, are not reset either, so an access in flight at either reset lands whole or not at all.

``rst_n`` alone:
  A step in flight is abandoned, and ``step_done`` stays low. Program memories and state entries not yet written keep their values.
  An AHB transfer in flight ends with OKAY if its acknowledge had already reached the ``hclk`` side, and with ERROR otherwise.
  A write that ends with OKAY has been done. A write that ends with ERROR was done before the reset acted, or is never done.
  Every transfer taken while the ``hclk`` side sees the core domain in reset ends with ERROR.
  A ``step_start`` sampled on the first edge at which ``rst_n`` is high is accepted. One sampled while ``rst_n`` is low is ignored and sets no ``STATUS`` bit.

``hresetn`` alone:
  The transfer in flight is abandoned without a response, as AHB-Lite provides.
  A write whose request the core domain had already sampled is done whole; one that it had not sampled is never done.
  The ``clk`` domain keeps running, and steps are not disturbed.
  A transfer in the first cycle after ``hresetn`` rises is accepted; its data phase waits, with ``ahb_hreadyout`` low, until the crossing is clear.

Both together:
  The transfer in flight is abandoned; a write it carries has been done whole or not at all. Everything listed for each reset is cleared.

Lane ports
----------

Every lane port is registered inside the lane on both sides.

=================== ===== ===== =========================================================
port                dir   width function
=================== ===== ===== =========================================================
``clk``             in    1     core clock
``rst_n``           in    1     synchronous reset from the cluster's reset registers
``instr``           in    128   instruction
``instr_valid``     in    1     ``instr`` is an instruction of a step
``import_data``     in    48    channel *c* in bits 24\ *c* + 23 to 24\ *c*
``import_valid``    in    2     one bit a channel
``export_data``     out   48    channel *c* in bits 24\ *c* + 23 to 24\ *c*
``export_valid``    out   2     high for one cycle with each new export value
``cfg_valid``       in    1     configuration access
``cfg_write``       in    1     write when high
``cfg_addr``        in    8     register number as in the lane register table
``cfg_wdata``       in    24    write data
``cfg_rdata``       out   24    read data, sign- or zero-extended as the table says
``bool_in``         in    8     Boolean inputs
``bool_out``        out   8     comparator outputs
``scan_en``         in    1     scan shift enable
``test_mode``       in    1     test mode
``scan_in``         in    8     scan chain inputs
``scan_out``        out   8     scan chain outputs
=================== ===== ===== =========================================================

An instruction presented with ``instr_valid`` at edge *n* issues in cycle *n* (it is in the lane's input register).
A configuration access presented at edge *n* is done in cycle *n* + 1, and ``cfg_rdata`` holds the read value from cycle *n* + 2 until the next read.
A configuration read with ``cfg_addr[7]`` set returns zero.
The cluster presents state-file accesses only while no step is running, so they never meet an instruction.
In scan shift the lane's ``scan_en`` is timed like its other inputs, within 5 ns of the mean clock arrival at the lane's registers with a minimum of 0, and ``test_mode`` is held high.

Instruction
-----------

An instruction is 128 bits. With ``SLOTS`` = 3 bits 66 to 87 are reserved; every other field stays where it is.

============= ============== ===================================================================
field         bits           meaning
============= ============== ===================================================================
coefficient s 22s+15:22s     slot *s* (0 to 3) coefficient, 16 bits
operand s     22s+20:22s+16  slot *s* state-file entry
enable s      22s+21         slot *s* contributes a product
acc           91:88          accumulator index
init          92             start the accumulator from zero
wb_en         93             write the result back
wb_src        94             result source: 0 accumulator, 1 PWL
wb_dest       99:95          write-back entry
fmt           102:100        result format, right shift of 9 + ``fmt`` bits
exp_en        103            capture the result as an export
exp_ch        104            export channel
cmp_en        105            update a comparator with the result
cmp_idx       108:106        comparator index
pwl_en        109            evaluate the PWL
pwl_slot      111:110        slot whose operand is the PWL input
pred_en       112            execute only if the predicate holds
pred_pol      113            required value of the Boolean input
pred_idx      116:114        lane Boolean input index
last          117            last instruction of the lane's program in this step
reserved      127:118        ignored
============= ============== ===================================================================

Execution
---------

An instruction issued in cycle *i* reads its four operands (and the PWL input) from the state file in cycle *i* + 1.
It executes unless ``pred_en`` is set and ``bool_in[pred_idx]`` differs from ``pred_pol``; a predicated-off instruction changes nothing.

Accumulate.
  When at least one slot is enabled or ``init`` is set, the accumulator ``acc`` becomes sat40(base + Σ coefficient\ :sub:`s` × operand\ :sub:`s`), where the sum is over enabled slots, base is 0 with ``init`` and the accumulator's value otherwise, and sat40 clamps to -2\ :sup:`39` to 2\ :sup:`39` - 1.
  Each product is exact (40 bits) and the sum is formed at 42 bits before the clamp, so the result saturates and never wraps.
  This happens in cycle *i* + 4, so an instruction issued in the next cycle accumulates onto it without a stall.
  Otherwise the accumulator is unchanged.

PWL.
  With ``pwl_en`` the input *x* is the operand read for slot ``pwl_slot``, whether or not that slot is enabled. With ``SLOTS`` = 3, ``pwl_slot`` = 3 gives an input of zero.
  The segment *k* is the number of breakpoints *b* with *x* ≥ *b* (0 to 8).
  The PWL value is slope\ :sub:`k` × *x* + offset\ :sub:`k` × 2\ :sup:`15`, exact in 40 bits. Without ``pwl_en`` it is zero.

Result.
  The source value *v* is the accumulator ``acc`` after this instruction's own accumulate (``wb_src`` = 0) or the PWL value (``wb_src`` = 1).
  With *sh* = 9 + ``fmt``, the result is (*v* + 2\ :sup:`sh-1`) >> *sh* (arithmetic shift, rounding half up), clamped to -2\ :sup:`23` to 2\ :sup:`23` - 1.
  A coefficient in Q1.15 therefore uses ``fmt`` = 6.
  The result is formed in cycle *i* + 5 and used by each of the following that are enabled.

Write-back.
  With ``wb_en`` the result is written to entry ``wb_dest`` through write port 0 in cycle *i* + 6. An instruction issued in cycle *i* + 6 or later reads it.

Export.
  With ``exp_en`` the result is captured in export channel ``exp_ch`` and ``export_valid[exp_ch]`` is high in cycle *i* + 6.

Compare.
  With ``cmp_en`` comparator ``cmp_idx`` is set to 1 if the result is greater than its upper threshold, else cleared to 0 if the result is less than its lower threshold, else left as it is.

Last.
  After an instruction with ``last`` set, the lane treats every further instruction as a no-op until ``instr_valid`` has been low for a cycle. ``last`` takes effect whether or not its instruction executes. Only ``LENGTH`` ends a step, so lanes with shorter programs set ``last`` on their final line.

Imports.
  Each channel with its enable set writes every arriving value to its destination entry through write port 1.
  The enable is taken when a value arrives, and the destination when the value is written.
  A channel keeps only its newest value, so a value that a newer one overtakes before it is written is never written.
  When both channels wait, port 1 serves them in turn, starting with the channel that was not served last; after ``rst_n`` channel 0 goes first.
  A configuration write to a state entry takes port 1 ahead of a waiting import.

Where requests meet
-------------------

=========================================================== ================================================================
case                                                        outcome
=========================================================== ================================================================
write port 0 and write port 1 on one entry in one cycle     port 0's value is kept
read of an entry in the cycle it is written                 old value
two imports arriving in one cycle                           both kept; written in consecutive cycles, channel order as above
two values on one channel before the first is written       only the newer one is written
two import channels with one destination entry              each write lands in turn; the later write is kept
AHB access to a program memory or state file during a step  ERROR, no change
AHB access to other registers during a step                 OKAY; takes effect in some cycle of the step
AHB access taken while the ``hclk`` side sees ``rst_n`` low ERROR, no change
``step_start`` while a step runs and none is queued         queued
``step_start`` while a step is queued                       ignored, ``STATUS`` bit 2 set
``step_start`` and an AHB access reach the core together    a program-memory write started in cycle *e* or *e* + 1 (see Step
                                                            sequencer) is done first and delays instruction 0 by 1 or 2
                                                            cycles, and no other access delays the step
access in flight at ``rst_n``, ``hresetn`` or both          see Resets; a write lands whole or not at all
=========================================================== ================================================================

Program rules
-------------

The lane has no interlock. These rules are for the program writer, and the reference model flags a program that breaks them.

1. Within one step, every read of an entry that an enabled import channel writes sees the same import. Reads come either at most 8 instructions after the first export in the step that feeds the entry, or at least 10 instructions after the last one.
2. The first three instructions of a step never read an entry imported from an export of the previous step's last three instructions, so a queued and an unqueued step give the same result.
3. Each accumulator is initialized (``init``) before it is read in a program.

Write-back needs no rule, because its timing is fixed: an instruction issued fewer than 6 cycles after a write-back to an entry reads the entry's previous value, and one issued 6 or more cycles after it reads the new value.
A program may rely on either.

The 16-state, 4-input model is scheduled so that rule 1 holds: states 0 to 3 in instructions *r*, the inputs in 16 + *r*, states 4 to 11 in 32 to 63, and states 12 to 15 with write-back in 64 + *r* (*r* = 0 to 15, four terms an instruction into accumulator *r*).
The inputs are then read in instructions 16 to 31, before any export of the step can land.
States 0 to 11 are read by instruction 63, before the first write-back in cycle 70, and states 12 to 15 by instruction 79, before their own write-backs in cycles 82 to 85.

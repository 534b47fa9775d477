Lane mutants 1: five survivors caught, one that no cluster port shows
=====================================================================

``signoff run signoff/rnm_lane.toml --only mutants -j 4 --out build/signoff/mut_lane_before`` passed both bars on
the lane but left six survivors. The command printed the first line below, and its report gives the two items::

   PASS  mutants      2 of 2 items passed, 385 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Cause
-----

Four survivors are stores and compares made from the fields that the lane holds after its last instruction.
The decode register loads only on issue (``lane_decode.sv`` lines 70 to 73), and the accumulator index and ``init``
are passed on without the execute qualifier (lines 102 and 103).
Between steps and after ``rst_n`` the accumulator therefore keeps adding zero products onto the held accumulator, or
onto zero when the held instruction had ``init`` set, and only ``add_write`` and ``store_write`` keep that value out of
the bank (``lane_accumulator.sv`` lines 42 to 77 and 127 to 135).
With ``add_write`` or ``merge_write`` stuck at 1 (26, 103) the zero is stored in every idle cycle, and with
``merge_write`` set in reset (99) it is stored once, two cycles after the lane leaves reset.
No run read an accumulator after a step whose last instruction had initialized it.

In the same way, ``add_writeback.compare_enable`` set in reset (106) passes one compare to ``round_writeback`` in the
first cycle after reset (``rnm_lane.sv`` lines 156 to 171).
It compares the held accumulator against thresholds that reset has cleared, so a positive accumulator sets the
comparator that the held instruction names.
The existing reset checks ended on a no-op on accumulator 0, which no run had made positive, and read back the
comparators of lanes 2 and 7 only.

The reach flag of an upper threshold (95) matters only when a result saturates at 2^23 - 1 and the threshold is that
maximum, because the value then exceeds the scaled threshold before the clamp but not after it (``lane_compare.sv``
lines 42 to 52).
No case compared a saturated result.

Fix
---

In ``step_protocol``, line 24 of the six lanes without comparator programs now initializes accumulator 1 from a
positive entry 20, and line 0, the first line that runs after ``rst_n``, writes accumulator 1 back to entry 21
without ``init``.
The bench reads entry 21 after the reset and expects entry 20's value, because the accumulators are not reset
(Osakor-RNM interface, Resets).
A second ``rst_n`` follows that write-back, and the bench then reads the comparator outputs of those lanes, which
must be zero.

In ``pwl_compare``, comparators 6 and 7 of every lane get upper thresholds of 2^23 - 1 and 2^23 - 2, and one step
compares MIN16 times MIN24, which is 2^38, into both.
The first must stay cleared and the second is set.
The lower-threshold probe before it now also writes entries 6 and 7, so that both comparators start cleared.
The case file was written again by ``model/make_cases.py``.

Survivor 90
-----------

The mutant drops the reset of ``access_valid`` alone (``lane_config.sv`` lines 75 to 85), while ``request_valid`` is
still reset (lines 50 to 54).
It therefore differs from the RTL only in the first cycle of the lane's reset, and only when a configuration access
stood in the request register at that edge.
In that cycle ``write_enable`` or ``read_enable`` is raised (lines 87 and 88).
A write changes nothing, because reset already opens every register's gate and ``write_value`` is zero in reset
(lines 91, 105, 125, 132, 158, 165 and 190), and the state-file write flag keeps its reset.
A read loads ``cfg_rdata`` with the value of the access in flight (lines 242 to 251).

No cluster port shows that value.
The core side of the AHB crossing takes ``core_reset_n`` one cycle before the lane, which registers it once more
(``rnm_cluster.sv`` lines 86 to 88, ``rnm_lane.sv`` lines 65 to 67).
The access in flight has therefore been dropped by ``core_access`` (lines 128 to 131) before it could sample the
read data, and the AHB transfer ends as Osakor-RNM interface, Resets, gives for ``rst_n`` alone.
Every later lane read loads ``cfg_rdata`` again four cycles after its decode, in the cycle in which ``core_access``
samples it (``core_access.sv`` lines 164 to 184, ``config_bus.sv`` lines 35 to 43).
The lane port table leaves a read cut by ``rst_n`` unspecified, so no bench of the cluster can catch this mutant, and
it stays a survivor.

Results
-------

``signoff run signoff/rnm_lane.toml --only mutants -j 4 --out build/signoff/mut_lane`` drew the same 50 mutants
(the mutated netlist is identical to that of ``mut_lane_before``)::

   PASS  mutants      2 of 2 items passed, 342 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

=== =================================================== ===================== ================================
no. mutant                                              before                after
=== =================================================== ===================== ================================
26  ``add_write`` stuck at 1                            survived              caught by ``step_protocol``
90  ``access_valid`` without reset                      survived              survived, no port shows it
95  ``upper_reachable`` stuck at 1                      survived              caught by ``pwl_compare``
99  ``merge_write`` set in reset                        survived              caught by ``step_protocol``
103 ``merge_write`` stuck at 1                          survived              caught by ``step_protocol``
106 ``add_writeback.compare_enable`` set in reset       survived              caught by ``step_protocol``
=== =================================================== ===================== ================================

Before that run, each new check was seen to fail on its mutants and to pass with no mutant on, with the mutated
netlist of ``mut_lane_before``.
``pwl_compare`` ran in that run's own bench build with the new case file, and ``step_protocol`` in a scratch build
of the changed bench outside the repository.
Mutant 95 sets bit 6 of every lane's ``bool_out`` in the new probe, 26, 99 and 103 read entry 21 as zero, and 106
reads comparator outputs of 1.

``signoff run signoff/rnm_cluster.toml --only bench,coverage -j 4 --out build/signoff/mut_cluster_bench`` passed
15 of 15 bench items and 3 of 3 coverage items (lines 100 %, branches 99.487 %).

======================== ==================== ====================
figure                   parent commit        this change
======================== ==================== ====================
``rtl_simulation_s``     28.907 s             28.389 s
``pwl_compare`` cycles   48,600               50,757
``step_protocol`` cycles 12,636               13,504
======================== ==================== ====================

The parent commit's figures come from ``--only bench`` on a separate checkout, run on the same machine just after
the run of this change.
The new checks add 4.4 % to the cycles of ``pwl_compare`` and 6.9 % to those of ``step_protocol``.
Both runs are short beside ``power_virus``, so the wall time of all runs together did not grow measurably, and both
figures are under the 40 s that the command counts on.

Not done
--------

The cluster's own mutants check was not run again, and neither was gatesim, so the new checks have not yet run on
the netlists.
Survivor 90 stays, for the reason above.

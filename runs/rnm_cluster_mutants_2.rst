Mutants 2: a threshold bit that the readback saw at one value
==============================================================

``signoff run signoff/rnm_cluster.toml --only bench,mutants -j 4`` passed both bars with three survivors::

   PASS  mutants      2 of 2 items passed, 849 s
         note: survivor 5 (all): rtl/lane_accumulator.sv:42: u_lane_5.u_accumulator.merge_index[1] inverted
         note: survivor 24 (all): rtl/lane_config.sv:170: u_lane_2.u_config.threshold_bank[1].upper_stored[11] stuck at 0
         note: survivor 106 (control): rtl/ahb_slave.sv:82: 'settle != 2'd3' stuck at 1 as the condition of 'settle <= settle + 2'd1;'

The report gives 28 of 30 caught over all modules and 19 of 20 in control logic.
Survivor 5 is the accumulator bank index that program rule 3 hides (runs/rnm_cluster_mutants_1.rst).

Cause
-----

``pwl_compare`` read back every PWL and threshold register of every lane, but each at one value only.
The upper thresholds are 1000 + 37 × (8 × lane + index), so upper threshold 1 of lane 2 is 1629, and its bit 11 is
0 in the readback and in every compare.
A stored bit stuck at the value that the test gives it cannot be seen.

Fix
---

Each of the 42 PWL and threshold registers of every lane is now first written with the bitwise complement of its
value and read back, then written with the value and read back as before.
Every stored bit is thus read at 0 and at 1 in all eight lanes.
A slope is 16 bits wide and read sign-extended, so its complement covers its 16 stored bits.
The values and the rest of the case are unchanged.
The case file was written again by ``model/make_cases.py``, and the other case files came out the same.

The second run caught mutant 24 in ``test=pwl_compare``::

   BENCH FAIL at 15604.952 ns: command 785: read 8524 gives fffff1a2, expected fffff9a2

============================== =============== ======================
figure                         before          after
============================== =============== ======================
mutants, all modules           28 of 30        29 of 30
mutants, control logic         19 of 20        19 of 20
survivors                      5, 24, 106      5, 106
mutants check                  849 s           838 s
``pwl_compare`` commands       2,726           3,398
simulated time of all runs     410 us          423 us
``pwl_compare`` run            4.0 s           4.7 s and 5.2 s
all runs together              31.5 s          29.4 s and 30.2 s
============================== =============== ======================

The bench times come from three bench runs taken in turn (after, before, after) on the shared machine.
The 672 added transfers cost about 13 us of simulated time, under a second of run time, which is less than the runs
vary from one bench run to the next (``power_virus`` alone took 11.2 to 18.0 s).

Survivor 106
------------

The mutant lets the settle counter of the AHB slave wrap, so a request can be raised only in every fourth ``hclk``
cycle, and a transfer that reaches the core domain gets up to 3 more wait states.
The first request after ``hresetn`` goes out in the same cycle as before, and the write data is still taken from the
data phase, which the master holds through the wait states.
The interface bounds the wait states at 16 and calls five to ten only typical, so it states no latency that a few
more cycles would break.
Where the extra cycles meet a reset they change only which of the stated outcomes occurs: a transfer cut by
``rst_n`` ends with OKAY or ERROR as its acknowledge had or had not returned, and a write cut by ``hresetn`` is done
or never done as the core domain had or had not sampled it.
No check that the interface supports can tell the mutant from the design, so it stays a survivor.

Not checked
-----------

The bench does not hold a transfer to the bound of 16 wait states, because its watchdog allows 400 ``hclk`` cycles.
In a copy of the bench that counted them (not kept), the longest wait in any run was 9 ``hclk`` cycles, and 12
with mutant 106 on.

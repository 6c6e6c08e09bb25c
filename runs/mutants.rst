Surviving mutants
=================

The partition's score for all modules sat exactly at the bar of 26 of 30. Each level had five survivors over
its two draws, and no test judged them. The mutant check was run at both levels before and
after adding unit tests for the survivors, with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants -j 4``. Runs a are at commit 63f8df3 and runs b at 3f011db, which adds the tests.
The RTL and the system testbench are the same in both.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``mutants_part_a``
     - ``ce_part``
     - 26 caught, 2 proved equivalent
     - 19 caught, 2 proved equivalent
     - 333 s
   * - ``mutants_part_b``
     - ``ce_part``
     - 26 caught, 2 proved equivalent
     - 19 caught, 2 proved equivalent
     - 304 s
   * - ``mutants_top_a``
     - ``ce_top``
     - 27 caught, 1 proved equivalent
     - 18 caught
     - 842 s
   * - ``mutants_top_b``
     - ``ce_top``
     - 27 caught, 1 proved equivalent
     - 18 caught
     - 765 s

Both runs of a level drew the same mutants and gave the same verdicts, mutant by mutant. The survivors of
the partition, as the report gives them::

    survivor 5 (all): rtl/kalman_array.sv:107: u_reset.rst[0] stuck at 0 in 'win_valid | rst'
    survivor 12 (all): rtl/grid_buffer.sv:88: u_reset.rst[0] inverted in 'read_issued[bank][antenna / LANES] | rst'
    survivor 22 (all): rtl/kalman_engine.sv:77: u_kalman_array.g_engine[0].u_engine.u_smoother_gate.test_enable stuck at 0
    survivor 29 (all): rtl/tap_out.sv:166: u_reset.rst[0] stuck at 0 in 'send | rst'
    survivor 107 (control): rtl/kalman_forward.sv:343: 'innovation_i_pipe[11] <= ...' stuck at 1

and of the top::

    survivor 1 (all): rtl/xf_recip.sv:71: ...u_forward.u_recip.partial_2[52] stuck at 1
    survivor 14 (all): rtl/tile_seq.sv:75: u_tile_seq.claim stuck at 0 in 'claim && load_bank == 1'(bank)'
    survivor 15 (all): rtl/kalman_engine.sv:77: ...u_sram.scan_en stuck at 1 in 'scan_en | test_mode'
    survivor 101 (control): rtl/kalman_smoother.sv:93: 'valid_pipe[stage]' inverted in 'active | valid_pipe[stage]'
    survivor 103 (control): rtl/kalman_forward.sv:445: ...u_sram.scan_en stuck at 0 in 'scan_en | test_mode'

Cause
-----

Sign-off judges a mutant only with the system testbench, on a flattened copy of the RTL, and that testbench
may not reach inside the design (its rules count a ``bind`` as reaching inside). None of these survivors
changes what is seen at the top's ports. Three change only a clock gate's test pin, which is low in
functional operation. Two drop the reset term of a gate in front of registers that are loaded again before
any read, and one makes a grid return register load in every cycle while its SRAM output holds. One only
moves a smoother result later, one keeps a flag that the parser never reads in that state, one is masked
because N = 0 comes only with zero lane sums, and the reciprocal bit is equivalent. A better system run
cannot reach them, and the RTL is frozen.

For the grid return gate, how close the next tile's writes come to the lanes' use of a bank was measured. A
probe bound into the system testbench in the build folder, and not committed, logged in partition 0 the last
lane cycle that reads a bank's return registers and the next write into that bank. In run ``grid_reuse_a``
(``+test=workload``, ``backtoback``, ``backpressure`` and ``random``, 11 bank reuses in all) the write came
one cycle after the last lane cycle in every reuse, so the return register that loads in every cycle outside
reset still holds the word that the lanes read.

Fix
---

Each survivor but the reciprocal bit now has a unit test that fails on it, listed in Sodalite-CE coverage
and mutants, section Mutants that survive. Each mutant was applied to a copy of the RTL in the build folder, and the unit testbench was run against
the copy:

.. list-table::
   :header-rows: 1

   * - mutant
     - unit testbench
     - what it reported
   * - window capture gate, reset term dropped
     - ``ce_part``
     - gate shut from cycle 4, in the opening reset
   * - output data gate, reset term dropped
     - ``ce_part``
     - gate shut from cycle 4
   * - grid return gate, reset term inverted
     - ``ce_part``
     - all eight return gates shut from cycle 4
   * - smoother gate, test enable stuck at 0
     - ``ce_part``
     - test enable 0 with test mode high, and the gate shut in test mode
   * - smoother gate, scan enable term stuck at 1
     - ``ce_part``
     - test enable 1 in functional mode
   * - forward state entry gate of tap 20, scan enable term stuck at 0
     - ``ce_part``
     - test enable 0 and the gate shut with scan enable high
   * - innovation not cleared at N = 0
     - ``kalman_engine``
     - 284 of 2688 results differ from the model (no change to the test was needed)
   * - smoother activity, stage 2 inverted
     - ``kalman_engine``
     - one smoother result after 14 cycles instead of 13
   * - load bank claim lost
     - ``ce_top``
     - bank 0 shown empty while its tile loads
   * - smoother sequence running through reset (not a survivor, for the stale-beat check)
     - ``ce_part``
     - output beats from cycle 3365, 21 cycles after the reset ended

On the unchanged RTL the three unit testbenches pass, at ``LANES`` = 2 and 4 and for seeds 1 and 2 of the
partition's stimulus, and ``tests/bench/run.sh`` passes all eleven runs.

What is left
------------

The sign-off scores did not move, and the partition stays exactly at its bar for all modules. The reciprocal
bit stays a survivor at the top because it is equivalent, and the others because the sign-off bench cannot
see them. The unit testbenches are not sign-off benches, and ``make unit-test`` does not run the top's unit
testbench.

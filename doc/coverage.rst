Sodalite-CE coverage and mutants
================================

The system testbench is judged by sign-off on two measures beyond its own checks. Over all runs it must
reach 90% of the RTL's lines and of its branches, and it must catch 26 of 30 mutants drawn over all modules
and 14 of 20 drawn in control logic. Both measures are taken at each level. The partition has no sign-off
bench of its own, so its figures come from the system testbench with ``u_part0`` to ``u_part3`` counted as
one module.

Stimulus aimed at the measures
------------------------------

Two parts of the testbench aim at points that the runs once reached without judging them, or never reached.

- Prior load rate, in ``+test=workload`` and ``+test=backtoback``. A prior beat takes three write cycles,
  and a write gives way only in a cycle where the broadcast reads the same prior SRAM. Those reads take
  2 ``LANES`` cycles of each 24-cycle RB window (interface specification, sections Lane phase and Requests
  that meet on one resource). A run of n prior beats offered in every cycle must therefore be accepted
  within 3 (n - 1) x 24 / (24 - 2 ``LANES``) cycles plus one window. The runs give 3.0 to 3.8 cycles a beat
  against a limit of 4.2 at ``LANES`` = 2. A broadcast that read the priors in every cycle of a window
  would hold each beat for most of a window, about 22 cycles a beat.
- Gain floor, in ``+test=numeric``. After the numeric case a core reset starts the two tiles of the
  ``gain_floor`` case. The first has P0 at its least value with sigma^2 = 4 and q = 0, so every forward gain
  lies near 2^-49 and the update's scale shift is held at 63. The second has a = 3 and an N in each window
  whose leading one lies at a different position from 0 to 20, so the conversion of N to xf finds its
  leading one at every position.

The model's generator writes this case like the others. Given case names, it writes only those cases and
leaves the other case files as they are.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``ce_part``
     - 100%
     - 100%
   * - ``ce_top``
     - 100%
     - 100%

Exclusions
----------

The sign-off configurations exclude two points at both levels. Nothing else is excluded.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - module
     - point
     - reason
   * - ``state_buffer``
     - ``head_bank <= tail_valid ? tail_bank : ...`` (true arm), and the branch ``if (head_valid)`` under
       ``ready_push``
     - A third tile never waits for the smoother. The top starts a tile only when its state bank is free, so
       a partition holds at most two tiles between the start of their lane phase and their last output beat,
       one in the smoother or waiting for it and one in the forward pass.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``mutants_part_a``
     - ``ce_part``
     - 26 caught, 2 proved equivalent
     - 19 caught, 2 proved equivalent
   * - ``mutants_part_b``
     - ``ce_part``
     - 26 caught, 2 proved equivalent
     - 19 caught, 2 proved equivalent
   * - ``mutants_top_a``
     - ``ce_top``
     - 27 caught, 1 proved equivalent
     - 18 caught
   * - ``mutants_top_b``
     - ``ce_top``
     - 27 caught, 1 proved equivalent
     - 18 caught

Runs a were taken before the unit tests below were added and runs b after them. Sign-off draws its mutants
from the RTL's own expressions, and the RTL has not changed, so both runs drew the same mutants. The
partition still meets its bar for all modules exactly, so a new draw can fail it.

The new tests cannot raise these scores. Sign-off judges a mutant with the system testbench alone, on a
flattened copy of the RTL, and that testbench may not reach inside the design (sign-off counts a ``bind`` as
reaching inside). None of the survivors changes what the system testbench sees at the top's ports, as the
table below explains. Each is therefore answered by a test at the boundary of the unit that holds it, or by an
assertion on the unit's internal signals in a unit testbench, and these runs are not part of sign-off.

Unit tests for the survivors
----------------------------

- Partition testbench (``tests/unit/ce_part``). A checker is bound to every register clock gate of the partition. It
  requires a gated edge in every cycle from the fourth cycle of a core reset on, and while scan enable or test
  mode has been high for two cycles. It also requires the gate's test pin to equal ``scan_en | test_mode`` of
  the partition in every cycle. At the end of the run test mode and then scan enable are raised alone for six
  cycles each, with the partition idle. The stimulus now holds a core reset of the minimum 24 cycles twelve
  cycles into a window of the second tile, when the lanes hold a half-summed window and the engine the steps of
  the window before, all with their valid bits set. No output beat may appear after that reset before the next
  tile's first window, and every window of that tile must match the model. This is the case of a synchronous
  reset behind closed clock gates from the second review of the plan.
- Engine testbench (``tests/unit/kalman_engine``). A forward step must write its state 20 cycles after it
  enters, and a smoother step must give its result 13 cycles after it enters, whether or not other steps
  follow it. The array times the forward operands by stage, and the output pairs the two layers of a tap from
  consecutive results, so both latencies are fixed.
- Top testbench (``tests/unit/ce_top``). From the cycle after the tile sequencer sees a claim until the bank
  is full, the loading bank must not be shown empty.

Each survivor was applied to a copy of the RTL in the build folder and the test named in the table was seen to fail on
it. The stale-beat check of the partition testbench was seen to fail on a copy whose smoother sequence keeps
running through reset, where output beats of the old tile appeared 21 cycles after the reset ended.

Mutants that survive
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - level
     - mutant
     - answered by, and how it failed
     - why the system testbench cannot see it
   * - ``ce_part``
     - Reset term dropped from the enable of the window capture gate (``kalman_array``)
     - Assertion on the gated clock, in the partition testbench. The gate stays shut from the fourth cycle of
       the opening reset.
     - The window registers are read only while the window timer counts the cycles after a capture. Reset sets
       the timer to its idle count, so the stale contents are never read.
   * - ``ce_part``
     - Reset term dropped from the enable of the output data gate (``tap_out``)
     - Assertion on the gated clock, in the partition testbench, as above
     - Only ``tap_data`` changes, and only while ``tap_valid`` is low. The output merge captures
       ``tap_data`` only with ``tap_valid``.
   * - ``ce_part``
     - Reset term inverted in a grid return gate (``grid_buffer``)
     - Assertion on the gated clock, in the partition testbench. All eight return gates stay shut in reset.
     - Outside reset the return register then loads in every cycle. The SRAM output changes only at a read or
       a write of that SRAM, and the first write into a bank comes one cycle after the lanes last read its
       return registers (run ``grid_reuse_a``), because the bank is freed only at the last lane cycle.
   * - ``ce_part``
     - Innovation of the forward filter no longer cleared when N = 0 (``kalman_forward``)
     - Port test of the engine against the model, whose vectors already held steps with N = 0 and non-zero
       sums. 284 of its 2688 results differ.
     - N is 0 only when every mean and variance of the layer in the window is zero, and then the lane sums are
       zero as well, so the innovation is zero either way.
   * - both
     - Test enable of a clock gate stuck at 0, or its scan enable term stuck at 0 (smoother gate, forward state
       entry gate)
     - Assertion on the gate's test pin, in the partition testbench. The pin stays low while test mode or
       scan enable is high.
     - Scan enable and test mode are low in functional operation, and the system testbench holds them low. The
       RTL has no scan chains, so with either pin high its outputs are not defined.
   * - ``ce_top``
     - Scan enable term of the smoother gate stuck at 1
     - Assertion on the gate's test pin, in the partition testbench. The pin is high in functional mode.
     - The smoother clock then runs in every cycle. Its pipeline carries a valid bit with every step and its
       state entries have their own gates, so only power changes.
   * - ``ce_top``
     - Stage 2 inverted in the activity term of the smoother gate
     - Port test of the engine, latency check. One smoother result came after 14 cycles.
     - The gate then shuts only while a lone step sits in stage 2 and none enters. That step is a layer 0 step
       whose layer 1 partner waits for a forward write window. It is held with all its operands and moves on
       when the partner enters, so results and their order are unchanged and only their timing moves.
   * - ``ce_top``
     - Claim of a load bank lost in ``tile_seq``, so the bank stays empty until its tile is full
     - Assertion on the tile sequencer's bank flags, in the top testbench. Bank 0 is shown empty while the
       first tile loads.
     - The state LOADING only clears ``bank_empty``. The parser reads ``bank_empty`` of a bank only for the
       first beat of a tile, and never for the bank whose tile it is loading.
   * - ``ce_top``
     - Bit 4 of the third partial product of the reciprocal stuck at 1 (``xf_recip``)
     - Nothing. The mutant is equivalent, and no test can fail on it.
     - It adds at most 2^16 to the sum M T^2 - 1, whose quotient is taken from bit 35. Over all 2^17 mantissas of the
       forward filter's reciprocal, enumerated, the low 35 bits of the sum stay at least 321,889
       below the carry into bit 35, so the reciprocal never changes.

Sodalite-CE coverage and mutants
================================

The system testbench is judged by sign-off on two measures beyond its own checks. Over all runs it must
reach 90% of the RTL's lines and of its branches, and it must catch 26 of 30 mutants drawn over all modules
and 14 of 20 drawn in control logic. Both measures are taken at each level. The partition has no bench of
its own, so its figures come from the system testbench with ``u_part0`` to ``u_part3`` counted as one
module.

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

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``ce_part``
     - 26 caught, 2 proved equivalent
     - 19 caught
   * - ``ce_top``
     - 27 caught, 1 proved equivalent
     - 18 caught

The partition meets its bar for all modules exactly, and its four survivors there have no port test, so a
new draw can fail it without any fault in the testbench.

Mutants that survive
--------------------

None of the survivors below changes a value that the specification defines at a port, so we answer them
with the reasons in the table rather than with tests.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - level
     - mutant
     - why no port test can see it
   * - ``ce_part``
     - Reset term dropped from the enables of the window capture gate (``kalman_array``) and the output data
       gate (``tap_out``)
     - The gate then stays shut during reset, so those data registers keep their old contents. They are read
       only by steps or beats that a later window capture or send loads first, and ``tap_data`` is defined
       only with ``tap_valid``.
   * - ``ce_part``
     - Reset term inverted in a grid return gate (``grid_buffer``)
     - The return register then loads in every cycle outside reset. The lanes read it only between reads of
       its bank, while the SRAM output holds, and no write reaches that SRAM before the bank's lane phase has
       ended.
   * - ``ce_part``
     - Innovation of the forward filter no longer cleared when N = 0 (``kalman_forward``)
     - N is 0 only when every mean of the layer in the window is zero, and then the lane sum is zero as well,
       so the innovation is zero either way.
   * - both
     - Test enable of a clock gate stuck at 0 (smoother gate, forward state entry gate)
     - Scan enable and test mode are held low in every functional run, as the sign-off configurations state,
       so the test enable is 0 already.
   * - ``ce_top``
     - Test enable of the smoother gate stuck at 1
     - The smoother clock then runs in every cycle. Its pipeline carries a valid bit with every step and its
       state entries have their own gates, so only power changes.
   * - ``ce_top``
     - Stage 2 inverted in the activity term of the smoother gate
     - The gate then shuts only while a lone step sits in stage 2 and none enters. That step is a layer 0 step
       whose layer 1 partner waits for a forward write window. It is held with all its operands and moves on
       when the partner enters, so results and their order are unchanged.
   * - ``ce_top``
     - Claim of a load bank lost in ``tile_seq``, so the bank stays empty until its tile is full
     - The state LOADING only clears ``bank_empty``. The parser reads ``bank_empty`` of a bank only for the
       first beat of a tile, and never for the bank whose tile it is loading.
   * - ``ce_top``
     - Bit 4 of the third partial product of the reciprocal stuck at 1 (``xf_recip``)
     - It adds 2^16 to the sum M T^2 - 1, whose quotient is taken from bit 35. For none of the 2^17
       mantissas does that carry into bit 35, so the reciprocal never changes.

Release run of release 1.4
==========================

Run clean_f is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 76ceffd with an
empty build folder, on this 15-core machine, with synthesis and layout on 8 threads as in clean_e. It
started at 00:56:00 and ended at 02:59:23 after 7,403 s (2 h 3 min) with exit 0.

Both levels' routed DEF, netlist and SPEF have the MD5 sums of clean_e's (``b5378a02...`` and
``e654bf59...`` for the DEFs), and the partition's three timing views are byte-identical to those of the
1.3 layouts, so every layout figure of 1.3 repeats.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files record ``"verdict": "PASS"`` and ``"release": true``. Some items:

.. code-block:: text

   PASS  ir        ce_top  drop/VDD: 1.8684 % (at most 2.5), 13.1 mV at u_part0 (112.455, 300.081)
                           drop/VSS: 1.9141 % (at most 2.5), 13.4 mV at u_part3 (409.887, 102.087)
                   ce_part drop/VDD: 0.42129 % (at most 0.5), 2.95 mV
                           drop/VSS: 0.34371 % (at most 0.5), 2.41 mV
   PASS  mutants   ce_part all 86.667 %, control 95 %; ce_top all 90 %, control 90 %
   PASS  record    16 of 16 items (top), 15 of 15 (partition), against runs/signoff.csv
   PASS  drc       88 of 440 windows in the partition, 435 of 2,173 at the top (sampled)

Sign-off's figures equal clean_e's, so runs/signoff.csv is unchanged: setup +4.1 ps and hold +7.0 ps in the
partition, +12.6 ps and +10.4 ps at the top, block power 341.7 mW.

Hand-off SDC
------------

The hand-off SDCs name these reference registers for ``core_clk``, in both modes:

.. code-block:: text

   ce_part  u_kalman_array.g_engine[0].u_engine.u_smoother.tag_pipe[7][6]$_DFF_P_/CLK
   ce_top   u_in_parser.prior_next[0]$_SDFF_PP1_/CLK      (rt_clk: u_slot_sync.u_rt_reset.stage1$_DFF_P_/CLK)

Sign-off's timing sessions took these (``effective.sdc`` of each mode and corner, the same in both modes):

.. code-block:: text

   ce_part  SS  u_kalman_array.g_engine[0].u_engine.u_forward.p_predicted_pipe[11][1]$_DFF_P_/CLK
            TT  u_kalman_array.g_engine[0].u_engine.u_smoother.g_carried[14].entry[14]$_DFF_P_/CLK
            FF  g_lane[0].u_lane.acc_q[0][9]$_DFFE_PP_/CLK
   ce_top   SS  u_soft_buffer.rd_word[206]$_DFFE_PP_/CLK
            TT  u_out_merge.g_part[2].g_entry[11].word[97]$_DFF_P_/CLK
            FF  u_out_merge.g_part[2].g_entry[0].word[96]$_DFF_P_/CLK

So the hand-off SDC does not name the register that sign-off's timing run reports, at any corner. Sign-off
takes a new register at each corner from its own extraction, so no single SDC a mode could. These are the
registers of run sdc_ref_a, and their arrivals against the mean are given in the run record Hand-off SDC
reference register. With the hand-off SPEF the hand-off register lies within 0.1 ps of the mean at all three
corners, and sign-off's registers 0.1 to 2.3 ps from it at their own corners. This stays open.

Clock reference
---------------

Run clocks_top_e is ``make clock-mean`` (its views part from commit d117825 on) with the hand-off register
in ``MEAN_PINS``, on files whose MD5 sums
equal clean_f's (routed netlists, SPEF and partition views). Each corner and mode is a session of its own;
shift mode gives the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - mean over the top's 16,273 registers, partition views
     - reference register
     - flat mean over 78,717 registers and SRAMs
   * - SS
     - 469.6 ps
     - 469.6 ps
     - 459.1 ps
   * - TT
     - 354.3 ps
     - 354.4 ps
     - 345.9 ps
   * - FF
     - 288.9 ps
     - 288.9 ps
     - 281.9 ps

Sign-off's report gives its own mean ``core_clk`` arrival as 476.3, 361.3 and 295.8 ps at SS, TT and FF.
It counts the partitions through their views, and is not the reference of the SDC's port budgets. The
integration notes, section Clocks, and the plan, section Port and boundary budgets, now take their figures
from these runs. Release 1.0's table (run clocks_top_d) gave 476.8, 359.8 and 293.0 ps as a flat mean.

Project checks
--------------

Every project check passed, with the readings of clean_e:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - reading
   * - placed and routed checks, barred cells
     - ``PLACED PASS`` and ``ROUTED PASS`` at both levels, no barred cell; routed +0.8 / +7.2 ps and
       +11.4 / +10.0 ps
   * - SLVT share, utilization
     - 16.85% and 3.48%; 56.8%, widest channel 10.82 um
   * - clock tree, partition
     - insertion 361.7 ps, earliest 311.5 ps, skew 50.1 ps, slew 40.1 ps at SS
   * - clock tree, flat top
     - insertion 542.5 ps at SS, 409.8 ps at TT, 334.3 ps at FF; skew 60.1, 44.8 and 37.9 ps; slew 40.1 ps
   * - flat timing
     - setup +0.9 ps at SS in func, hold +7.2 ps at FF
   * - IR spread and IR sum
     - 1.08% VDD, 0.76% VSS; sum 2.29% VDD, 2.26% VSS
   * - scan shift, four-state, trunk layers
     - 8 chains in 1,990 cycles and 40 in 2,364; 3,918 cycles with no control output unknown; trunks on
       M5 to M6 and M5 to M7 but for the ways into their pins
   * - hand-off
     - ``HANDOFF PASS``: both levels in build/handoff

Timing of the run
-----------------

Layout 8 minutes (the top's DEF at 01:03:54), the partition's release sign-off until 01:30:55, the top's
until 02:32:30, and the project checks with the hand-off until 02:59:23, 37 minutes less than clean_e
in all with the same layouts and thread counts.

Hand-off SDC reference register
===============================

Every stream and partition port budget in the mode SDCs counts from ``at_mean_arrival``, which names as
``-reference_pin`` the register whose clock arrival, in the timing graph as it stands when the SDC is
sourced, lies nearest the mean. Up to release 1.3 the hand-off writer (``flow/scripts/write_mode_sdc.tcl``)
sourced the SDC on the routed database with no parasitics loaded, so every wire counted as zero while the
sinks were ranked, and the register that it wrote was in general not near the routed mean. The partition and
top views had the same order (SDC first, SPEF after), and so had the SRAM path report with its estimated
wires.

Fix
---

- The hand-off writer reads the level's SPEF for each loaded corner before the SDC, and loads the slow,
  typical and fast libraries together (``CORNERS`` set by the hand-off make include), so the register that
  it keeps is the one nearest the mean at all three corners at once.
- ``write_views.tcl`` reads the SPEF before the SDC and again after it. The views of the 1.3 partition
  came out byte-identical to those written the old way (all three Liberty files, insertion files and the
  LEF), so the top's layout does not move.
- ``macro_paths.tcl`` estimates wires before it sources the SDC.

Run sdc_ref_a
-------------

Run sdc_ref_a rebuilt the 1.3 layouts with ``make layout`` (routed DEFs ``b5378a02...`` and ``e654bf59...``,
as clean_e), ran ``signoff run --only timing`` at both levels, and wrote the hand-off SDC of both modes in
five ways. Sign-off times each mode and corner in a session of its own, with its own extraction, and reads
the top with the partition's timing views. Its ``effective.sdc`` of each session names the register that it
took. Every source below gave one register for both modes. The writer was also tried with one corner a
session, which gave another register at each corner and, at SS in the partition and TT at the top,
another register in shift mode than in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - source
     - reference register, ``core_clk`` (``/CLK``)
   * - ``ce_part``, 1.3 writer, no parasitics
     - ``u_kalman_array.g_engine[0].u_engine.u_smoother.p_next_pipe[2][1]$_DFF_P_``
   * - ``ce_part``, writer with SPEF, slow, typical and fast
     - ``u_kalman_array.g_engine[0].u_engine.u_smoother.tag_pipe[7][6]$_DFF_P_``
   * - ``ce_part``, sign-off SS / TT / FF
     - ``...u_forward.p_predicted_pipe[11][1]$_DFF_P_`` / ``...u_smoother.g_carried[14].entry[14]$_DFF_P_`` /
       ``g_lane[0].u_lane.acc_q[0][9]$_DFFE_PP_``
   * - ``ce_top``, 1.3 writer, no parasitics
     - ``u_bcast.spine_cfg[58]$_DFF_P_``
   * - ``ce_top``, writer with SPEF, slow, typical and fast
     - ``u_in_parser.prior_next[0]$_SDFF_PP1_``
   * - ``ce_top``, sign-off SS / TT / FF
     - ``u_soft_buffer.rd_word[206]$_DFFE_PP_`` / ``u_out_merge.g_part[2].g_entry[11].word[97]$_DFF_P_`` /
       ``u_out_merge.g_part[2].g_entry[0].word[96]$_DFF_P_``

The ``rt_clk`` budget of the top counts from ``u_slot_sync.u_rt_reset.stage1$_DFF_P_`` in sign-off at
every corner and in the new writer (1.3 wrote ``u_slot_sync.slot_level$_SDFF_PP0_``).

``make clock-mean`` with ``MEAN_PINS`` gives each register's arrival, midway between early and late, against
the mean, with the hand-off SPEF and in functional mode; shift mode gives the same figures. The partition is
measured alone and the top with the partition's views, as sign-off times them.

.. list-table::
   :header-rows: 1

   * - register
     - SS
     - TT
     - FF
   * - ``ce_part`` mean, 15,612 sinks
     - 299.8 ps
     - 224.0 ps
     - 181.5 ps
   * - 1.3 writer
     - -8.5 ps
     - -6.9 ps
     - -6.2 ps
   * - new writer
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - sign-off SS / TT / FF register at its own corner
     - -0.3 ps
     - +1.0 ps
     - -0.8 ps
   * - ``ce_top`` mean, 16,273 sinks, partition views
     - 469.6 ps
     - 354.3 ps
     - 288.9 ps
   * - 1.3 writer
     - -1.0 ps
     - -0.4 ps
     - -0.3 ps
   * - new writer
     - 0.0 ps
     - +0.1 ps
     - 0.0 ps
   * - sign-off SS / TT / FF register at its own corner
     - -0.1 ps
     - +1.7 ps
     - +2.3 ps

At the other corners sign-off's registers lie further off: the partition's SS register is 4.1 ps late at
FF, and the top's FF register 9.2 ps late at SS.

Findings
--------

- The 1.3 hand-off SDC of the partition counted its budgets from a register 6.2 to 8.5 ps earlier than the
  mean. At the top the error was 0.3 to 1.0 ps.
- Sign-off takes a new register at each corner, from its own extraction, so one SDC a mode cannot name the
  register that sign-off took. The new writer's register is the nearest to the mean at all three corners
  with the hand-off SPEF. Sign-off's own registers read 0.1 to 2.3 ps from the mean at their own corners with
  that SPEF, because its extraction differs from the router's.
- Run sdc_ref_a is on the 1.3 layouts, and run clean_f repeats them, so the comparison holds for the
  release (runs/clean_f.rst).
- Flat over all 78,717 sinks, the partitions included, the mean at SS is 459.1 ps, 10.5 ps earlier than
  the top's own mean. The partition clock balance keeps the partitions' registers no later than the top's,
  so the project's flat timing, which ranks flat, counts from another register than sign-off does.
- ``mean_arrival.tcl`` fails on a register name that matches nothing and on a missing partition view.
- The flow's routed check and final report read the flow's own SDC, whose reference register was taken
  after the tree with estimated wires. They are not changed here.

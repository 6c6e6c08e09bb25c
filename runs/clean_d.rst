Second clean sign-off run of release 1.2
========================================

Run clean_d is ``make signoff`` from a fresh clone of commit 51cd63a with an empty build folder, on
this 15-core machine, with synthesis and layout on 8 threads as in run clean_c. Commit 51cd63a holds
every input of clean_c's layout unchanged (no file under flow/, rtl/, constraints/, designs/ or tools/
differs from 9b07ac5), and adds the SRAM clock check as the partition's extra bench, the clock check's
count of gated SRAM pins in shift mode, and the figures of clean_c in runs/signoff.csv. It started at
06:43:56 and ended at 09:24:48 after 9,652 s (2 h 41 min) with exit 0. Every step ran and passed but
the top's ``ir`` check, which is open on its tool row.

The layout repeats clean_c's exactly: the routed DEF, netlist and SPEF of each level have the same MD5
sums as clean_c's (the DEF ``b5378a02...`` for the partition, ``97b8b5f4...`` for the top), and the GDS
files differ only in the dates of their library and structure records. The layout figures, the cell classes,
the power split and the clock arrivals of runs/clean_c.rst therefore stand for this run too, and the
sign-off figures below equal clean_c's to the last digit that sign-off prints.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ce_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The partition passes every check. The top passes all but ``ir``, which is open on its tool row in
signoff/pending:

.. code-block:: text

   PASS  mutants      partition: all 86.7% (26 of 30), control 95.0% (19 of 20), with the SRAM-model
                      clock check as extra bench; by the design's own bench alone, which binds at a
                      release, 83.3%
                      top: all 90.0% (27 of 30), control 90.0% (18 of 20)
   PASS  record       16 of 16 items (top), 15 of 15 (partition), against runs/signoff.csv
   PASS  levels       the top's level check reads the partition's passing run
   OPEN  ir           drop/VDD: 2.7879 % (at most 2.5), 19.5 mV at u_part0 (112.455, 300.081)
                      drop/VSS: 2.6997 % (at most 2.5), 18.9 mV at u_part1 (409.887, 299.697)

Sign-off figures:

.. code-block:: text

   ce_part: bench_tile_cycles=2010 synth_cells=60754 die_area_um2=40698 core_area_um2=39830
            cell_area_um2=13671 wire_length_um=4.2002e+05 power_mw=77.204 period_ns=0.9042
            setup_slack_ns=0.004135 hold_slack_ns=0.006962
   ce_top:  bench_tile_cycles=2010 synth_cells=34414 die_area_um2=2.0986e+05 core_area_um2=2.0786e+05
            cell_area_um2=13219 wire_length_um=8.819e+05 power_mw=341.71 period_ns=0.9042
            setup_slack_ns=0.005208 hold_slack_ns=0.009433 timed_endpoints=70480 exceptions=13

Each survivor of the mutant draws is one listed in runs/mutants.rst with its reason, at both levels.
The record check compared the run's figures with runs/signoff.csv, which holds clean_c's; they are equal,
so the file is unchanged.

Project checks
--------------

Every project check passed in this run (``make checks``, the trunk-layer report and the hand-off):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - reading
   * - placed and routed checks, barred cells
     - ``PLACED PASS`` and ``ROUTED PASS`` at both levels, no barred cell
   * - SLVT share
     - partition 14,638 of 86,857 cells (16.85%), top 2,665 of 75,436 (3.53%), at most 25%
   * - partition utilization, channels
     - 56.8% (at most 62%); 10 channels, widest 10.82 um (at most 12 um)
   * - clock tree, partition, six sessions
     - insertion 361.7 ps, skew 50.1 ps, slew 40.1 ps at SS; 14 SRAM clock pins stopped by their gates
       in shift at each corner
   * - clock tree, flat top, six sessions
     - insertion 543.4 ps, skew 60.4 ps, slew 40.1 ps at SS (44.9 ps skew at TT, 38.1 ps at FF); 60 SRAM
       clock pins stopped by their gates in shift at each corner
   * - flat timing, four sessions
     - setup +0.9 ps at SS in func, hold +7.2 ps at FF in both modes; shift setup +5,661.0 ps at SS
   * - IR drop of the top, spread analysis
     - 1.15% (8.0 mV) on VDD, 0.77% (5.4 mV) on VSS, at most 2.5%
   * - IR sum
     - VDD 0.421% + 1.147% = 1.568%, VSS 0.344% + 0.770% = 1.114%, at most 3%
   * - scan shift
     - partition 8 chains in 1,990 cycles, top 40 chains in 2,364 cycles
   * - four-state
     - RTL and both routed netlists: 3,918 cycles judged, no control output unknown
   * - trunk-layer report
     - trunks on M5 to M6 in the partition and M5 to M7 at the top but for the ways into their pins
       (63.6 um and 54.9 um below M5); the case with a trunk on M3 fails as it must
   * - hand-off
     - ``HANDOFF PASS``: both levels in build/handoff

Timing of the run
-----------------

Layout 13 minutes (06:44 to 06:57), the partition's sign-off 34 minutes, the top's 1 h 31 min (its DRC
the last 53 minutes of it), and the project checks side by side with the hand-off 22 minutes. For part
of the top's sign-off, a trial of the top's layout (m7_dense, below the ce_top:ir row in signoff/pending)
and two runs of the ir check alone ran beside it on 4 to 6 other cores, which may have lengthened it
against clean_c's 1 h 29 min.

Clean sign-off run of release 1.1
=================================

Run clean_b is ``make signoff`` from a fresh clone of commit 1f4f73d with an empty build folder, on
this 15-core machine. It builds both levels to GDS (synthesis and layout on 8 threads), runs the
sign-off command on the partition and then on the top with the scan shift simulation beside them,
then the project checks side by side, the trunk-layer report and the hand-off. It started at 20:18
and ended at 23:10 with exit 0, every step passing. The layouts came out the same as run r10 (runs/cells_b.rst): the flow's final reports
read +15.8 ps setup and +7.7 ps hold with 40.5 ps of clock slew in the partition, and +6.9 ps, +10.6 ps
and 41.5 ps at the top, and the cell classes are those of runs/cells.rst. Layout ended at 20:30,
the partition's sign-off at 21:02.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ce_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The top's ir items, both open on the tool row of signoff/pending:

.. code-block:: text

   drop/VDD : 4.1539 % (at most 2.5), 29.1 mV at u_part0 (112.455, 300.081)
   drop/VSS : 4.0231 % (at most 2.5), 28.2 mV at u_part1 (409.887, 299.697)

Top excerpts:

.. code-block:: text

   PASS  slack        setup/func/SS : 0.01337 ns, u_bcast.square_q[3] to u_bcast.term[15]
                      hold/func/FF 0.0102 ns
   PASS  electrical   slew/func/SS : 0 pins over; worst load_slew237453/A 0.057 ns (at most 0.06)
   PASS  clocks       slew/func/TT : 31.609 ps (at most 45); port skew 12.6 ps at SS (at most 45.2)
   PASS  drc          ran 258 rules; the deck ran on 435 of the die's 2173 windows
   PASS  power        total : 502.9 mW; each ce_part counts with the 115.1 mW of its own run
   PASS  levels       ce_part : build/signoff/ce_part/report.json says PASS
   PASS  record       16 of 16 items passed

The record check passes at both levels. The figures of runs/signoff.csv were recorded from the same
layout before this run (runs rec_part and rec_top, ``signoff run --only ... --record``), except the
top's power, which those runs did not measure: it stays at 1.0's 512.07 mW there, and this run's
502.93 mW lies within the record's 2%.

Partition
---------

.. code-block:: text

   PASS  slack        setup/func/SS : 0.020082 ns, hold/func/FF 0.0076 ns
   PASS  electrical   slew/func/SS : 0 pins over; worst load_slew186997/A 0.05633 ns (at most 0.06)
   PASS  clocks       slew/func/TT : 28.168 ps (at most 45); port skew 18.4 ps at SS (at most 45.2)
   PASS  ir           drop/VDD : 0.36671 % (at most 0.5); drop/VSS : 0.35586 %
   PASS  drc          ran 258 rules; the deck ran on 88 of the die's 440 windows
   PASS  power        total : 115.1 mW on the run test=workload, mode func, corner TT
   PASS  record       15 of 15 items passed

Sign-off's DRC checks a sample of windows, 88 of the partition's 440 here, and 435 of 2,173 at
the top; the rest of each die is not checked by it. The router reported no violation at either level.

Cells
-----

Counted by ``scripts/cell_classes.py`` on the run's DEF files, physical-only cells apart:

.. list-table::
   :header-rows: 1

   * - level
     - placed
     - routed
   * - partition
     - 79,267
     - 85,005
   * - top
     - 59,057
     - 76,883
   * - block (four partitions and the top)
     - 376,125 (1.0: 492,407; target at most 418,500)
     - 416,903 (1.0: 563,634)

Power
-----

Sign-off's power check at TT on the locked workload (``+test=workload``), in mW. 1.0's figures are
from run power_a, which built commit dfaf71e again and ran ``signoff run --only power`` on each level;
its partition equals clean_a's 117.05 mW and its block 4 x 117.05 + 43.86 = 512.07 mW equals
clean_a's recorded 512.07 mW. The top's column is its own logic and SRAMs, without the partitions.

.. list-table::
   :header-rows: 1

   * - part of the power
     - partition 1.0
     - partition 1.1
     - top's own 1.0
     - top's own 1.1
   * - clock tree
     - 5.71
     - 5.39
     - 4.18
     - 3.70
   * - sequential
     - 14.49
     - 13.96
     - 7.07
     - 7.00
   * - combinational
     - 14.35
     - 13.21
     - 8.17
     - 7.58
   * - SRAMs (Liberty and the stated macro power)
     - 82.50
     - 82.50
     - 24.45
     - 24.45
   * - **total**
     - **117.05**
     - **115.05**
     - **43.86**
     - **42.73**
   * - internal
     - 64.20
     - 63.19
     - 25.02
     - 23.95
   * - switching
     - 11.87
     - 10.87
     - 6.22
     - 6.18
   * - leakage
     - 1.98
     - 1.99
     - 0.63
     - 0.59

The first four rows add up to the total. Internal, switching and leakage are the timer's split of the
same total without the power that the configuration states for each SRAM macro (3 mW a 256x64 and
2 mW a 256x32), which is why they add up to less.

The block draws 502.9 mW against 512.1 mW in 1.0 and the target of at most 486.5 mW. It falls 9.2 mW (1.8%): 8.0 mW in the four partitions and 1.1 mW in the top's own logic. The target is missed by 16.4 mW. The SRAMs draw 354.45 mW of the block (4 x 82.50 + 24.45), 70%, and layout cannot change them; of the rest, sizing on slack (trial pX) reached 0.05 mW a partition. The miss stands in signoff/pending as the project's row ``ce_block:power_target``.

Project checks
--------------

The project checks of ``make signoff`` (doc/checks.rst), on clean_b's layouts. The figures below were
also taken by the same targets on the identical layouts of run r10 in the working tree (run checks_b,
with the top's IR analysis reading clean_b's sign-off reports), which ended first; clean_b's own check step then passed every check with the same figures (its log: VT SHARE, UTILIZATION, CHANNELS, IR SPREAD, IR SUM, FOURSTATE, CLOCK_CHECKS, FLAT_TIMING and CLOCK LAYERS PASS, then HANDOFF PASS).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 13.57% partition, 2.98% top (at most 25%)
   * - utilization and channels
     - 56.7% (at most 62%); widest channel 10.82 um (at most 12 um)
   * - IR drop of the top, spread analysis
     - 1.23% VDD, 1.25% VSS (at most 2.5%)
   * - IR drop of both levels
     - 1.60% VDD (0.367% + 1.233%), 1.60% VSS (0.356% + 1.247%) (at most 3%)
   * - four-state simulation
     - no control output unknown, RTL and both routed netlists
   * - clocks, partition alone
     - insertion 342.2 to 392.0 ps, skew 49.8 ps, slew 40.5 ps at SS
   * - clocks, flat over the top and four partitions
     - insertion 587.7 ps, skew 77.0 ps, slew 41.6 ps at SS (at most 640, 120, 45)
   * - flat timing, both modes, SS and FF
     - setup +6.9 ps at SS, hold +7.7 ps at FF
   * - scan shift, 40 chains
     - SCAN SHIFT PASS: 40 chains, 2364 cycles (in clean_b, beside the sign-off runs)
   * - trunk-layer report
     - pass at both levels: trunks on M5 to M6 in the partition and M5 to M7 at the top but for the ways into their pins (57.9 um and 51.8 um below M5, all within 0.5 um of a pin)


Run time
--------

``make signoff`` took 10,291 s, 2 h 52 min, against 4 h 16 min for 1.0 on the same kind of machine: layout 12 minutes on 8 threads, the partition's sign-off 32 minutes, the top's 1 h 44 min (its DRC alone 1 h 41 min of it, sharing the cores with a second run of the project checks in the working tree, run checks_b), and the project checks side by side with the hand-off 24 minutes.

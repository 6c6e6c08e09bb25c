Clean sign-off run of release 1.2
=================================

Run clean_c is ``make signoff`` from a fresh clone of commit 9b07ac5 with an empty build folder, on
this 15-core machine. It builds both levels to GDS (synthesis and layout on 8 threads), runs the
sign-off command on the partition and then on the top with the scan shift simulation beside them,
then the project checks side by side, the trunk-layer report and the hand-off. This was its sixth
start: the first five stopped on the faults listed in runs/gates_c.rst, section The release layout
and its last fixes, and the last of them at the project's placed check, which now has its row in
signoff/pending. It started at 03:03 and ended at 05:39 after 9,344 s (2 h 36 min) with exit 2: layout 13 minutes, the partition's sign-off 33 minutes, the top's 1 h 29 min (its DRC the last 51 minutes of it), and the project checks side by side with the hand-off 21 minutes. Every step ran; the failures are below.

Layout
------

The layout took 13 minutes. The flow's final reports read:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS as placed, SS
     - -0.6 ps (pending row ``ce_part_placed_slack``)
     - +64.3 ps
   * - setup / hold WNS once routed
     - +0.8 / +7.2 ps
     - +5.3 / +9.9 ps
   * - router violations
     - none
     - none
   * - registers' insertion once routed, SS
     - 311.4 to 361.6 ps, skew 40.0 ps
     - 491.2 to 543.3 ps, skew 46.0 ps
   * - SRAMs' clock arrival once routed, SS
     - 322.0 to 338.8 ps
     - 522.5 to 525.8 ps

At the top, global route's clock drive left two leaves over target with BUFx24 drivers, at 59.6 ps
and 43.9 ps, and the leaf split gave 9 of 28 and 13 of 27 of their sinks buffers of their own. The
routed slew repair took three rounds (32, 9 and 1 pins over 54 ps), and setup stood at +5.2 ps once
routed, so the setup round did not run. In the partition, the routed slew repair took one round (4
pins over 57 ps), after which setup read -45.6 ps on the rerouted nets; the setup round changed 67
nets and left +0.8 ps.

Cells
-----

Counted by ``scripts/cell_classes.py`` on the run's DEF files, physical-only cells apart:

.. list-table::
   :header-rows: 1

   * - class
     - partition placed / routed
     - top placed / routed
     - block placed / routed
     - 1.1 block placed / routed (clean_b)
   * - functional logic
     - 44,618 / 44,046
     - 17,941 / 17,898
     - 196,413 / 194,082
     - 193,863 / 193,786
   * - scan flops
     - 15,598 / 15,598
     - 16,266 / 16,266
     - 78,658 / 78,658
     - 78,658 / 78,658
   * - clock gates
     - 158 / 158
     - 88 / 88
     - 720 / 720
     - 660 / 660
   * - tie cells
     - 162 / 162
     - 8 / 8
     - 656 / 656
     - 596 / 596
   * - clock tree buffers and inverters
     - 0 / 966
     - 0 / 1,060
     - 0 / 4,924
     - 0 / 4,469
   * - port buffers (with scan ports)
     - 725 / 725
     - 1,244 / 1,244
     - 4,144 / 4,144
     - 4,144 / 4,144
   * - placement and setup buffers
     - 0 / 127
     - 0 / 0
     - 0 / 508
     - 0 / 0
   * - slew, load and fanout repair
     - 18,994 / 19,659
     - 22,642 / 28,944
     - 98,618 / 107,580
     - 97,987 / 106,580
   * - logic rebuilt by setup repair
     - 0 / 1,300
     - 262 / 358
     - 262 / 5,558
     - 212 / 372
   * - hold cells
     - 0 / 4,116
     - 1 / 9,567
     - 1 / 26,031
     - 2 / 27,635
   * - **netlist cells**
     - **80,255 / 86,857**
     - **58,455 / 75,436**
     - **379,475 / 422,864**
     - **376,125 / 416,903**

The block holds 379,475 cells as placed, against the target of at most 418,500 and 376,125 in 1.1.
The 60 SRAM clock gates and their 60 tie cells account for 120 of the 3,350 more; the rest is 2,550
cells of functional logic, 631 slew buffers and 50 cells of rebuilt logic from a placement that
came out differently. Other flops are 3 in the block, as in 1.1.

Partition sign-off
------------------

.. code-block:: text

   SIGNOFF FAIL ce_part (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        setup/func/SS : 0.004135 ns, g_lane[1].u_lane.cancel_i[8] to g_lane[1].u_lane.clean_i[17]
                      hold/func/FF 0.006962 ns
   PASS  electrical   slew/func/SS : 0 pins over; worst ...u_forward.u_a_h_i._1680_/B 0.05656 ns (at most 0.06)
   PASS  clocks       slew/func/TT : 25.942 ps (at most 45)
   PASS  ir           drop/VDD : 0.42129 % (at most 0.5); drop/VSS : 0.34371 %
   PASS  drc          the deck ran on 88 of the die's 440 windows
   PASS  power        total : 77.2 mW on the run test=workload, mode func, corner TT
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
                      survivor 16 (all): rtl/sram_256x32.sv:26: u_prior_buffer.g_rb[1].u_sram.chip_enable
                      stuck at 1 at pin ENA of u_prior_buffer.g_rb[1].u_sram.u_clock_gate
   FAIL  record       fail cell_area_um2: 13671, recorded as 14150 (within 283)

Two checks failed, and both were fixed after the run without a change to the layout.

- Mutants. Survivor 16 holds one prior SRAM's gate open while the SRAM is idle. The SRAM model ignores
  an edge without chip enable, so no output of the testbench changes, and sign-off did not set it aside.
  In 1.1 the same draw caught 26 of 30. ``make gating-test`` finds this fault, but sign-off runs only
  its benches, and its mutant runs flatten the design above the SRAM models, so the wrapper check
  cannot bind there. The same rule now sits in the SRAM models (``tests/gating/macro_clock_check.sv``),
  given to sign-off as the partition's extra bench (commit 27f1fe9). Run mut_part_d (``signoff run
  --only bench,coverage,mutants``) caught survivor 16 with it, on the workload run, and passed with 26
  of 30 (86.7%) and 19 of 20 in control. Sign-off counts an extra bench everywhere but at
  ``--release``, where the partition would still read 83.3%.
- Record. The partition's figures in runs/signoff.csv came from run rec_part_c on g1's partition, which
  was 0.27 um wider than the frozen outline. This run's cell area lies 3.4% below it. The partition's
  rows now hold this run's figures (commit 1893638).

Run part_d then ran the whole partition sign-off again from commit 1893638 on this run's layouts:
it was started at 04:24 beside the release run and ended at 05:59 with

.. code-block:: text

   PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught; control: 95 %, 19 of 20 caught
   PASS  record       15 of 15 items passed
   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top was not run again after it, so its levels and record checks have not been seen to pass.

Top sign-off
------------

.. code-block:: text

   SIGNOFF FAIL ce_top (not signed off): 27 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

   PASS  slack        setup/func/SS : 0.005208 ns, m_axis_tready to u_out_merge.m_axis_tdata[0]
                      hold/func/FF 0.009433 ns
   PASS  electrical   slew/func/SS : 0 pins over; worst load_slew205523/A 0.05643 ns (at most 0.06)
   PASS  clocks       slew/func/TT : 29.529 ps (at most 45)
   OPEN  ir           drop/VDD : 2.7879 % (at most 2.5), 19.5 mV at u_part0 (112.455, 300.081)
                      drop/VSS : 2.6997 % (at most 2.5), 18.9 mV at u_part1 (409.887, 299.697)
   PASS  drc          the deck ran on 435 of the die's 2173 windows
   PASS  power        total : 341.7 mW; each ce_part counts with the 77.2 mW of its own run
   PASS  mutants      all: 90 %, 27 of 30 caught; control: 90 %, 18 of 20 caught
   FAIL  levels       ce_part : build/signoff/ce_part/report.json says FAIL
   FAIL  record       cell_area_um2: 13219, recorded as 13600; setup_slack_ns: 0.005208, recorded as
                      0.040027; wire_length_um: 8.819e+05, recorded as 9.2326e+05

The top failed levels because the partition's run failed, and record because its figures in
runs/signoff.csv came from trial tA4's top (run rec_top_c), which was placed against the wider
partition. The top's rows now hold this run's figures. The ir items stay open on the tool row, at
2.79% and 2.70% against 4.15% and 4.02% in 1.1, since the partitions draw a third less current.


Project checks
--------------

The project checks of ``make signoff`` (doc/checks.rst) on clean_c's layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 16.85% partition, 3.53% top (at most 25%)
   * - utilization and channels
     - 56.8% (at most 62%); widest channel 10.82 um (at most 12 um)
   * - IR drop of the top, spread analysis
     - 1.15% VDD, 0.77% VSS (at most 2.5%)
   * - IR drop of both levels
     - 1.57% VDD (0.421% + 1.147%), 1.11% VSS (0.344% + 0.770%) (at most 3%)
   * - four-state simulation
     - no control output unknown, RTL and both routed netlists
   * - clocks, partition alone
     - insertion 311.5 to 361.7 ps, skew 50.1 ps, slew 40.1 ps at SS in func mode; FAIL in shift mode
       at every corner, 14 SRAM clock pins without a clock arrival
   * - clocks, flat over the top and four partitions
     - insertion 543.4 ps, skew 60.4 ps, slew 40.1 ps at SS in func mode (at most 640, 120, 45); FAIL
       in shift mode at every corner, 60 SRAM clock pins without a clock arrival
   * - flat timing, both modes, SS and FF
     - setup +0.9 ps at SS, hold +7.2 ps at FF
   * - scan shift, 40 chains
     - SCAN SHIFT PASS: 40 chains, 2364 cycles (and 8 chains of the partition alone, 1990 cycles)
   * - trunk-layer report
     - pass at both levels: trunks on M5 to M6 in the partition and M5 to M7 at the top but for the
       ways into their pins (63.6 um and 54.9 um below M5, all within 0.5 um of a pin)

The clock check's failures are the SRAM clock gates doing what the specification asks: in shift mode
``scan_en`` holds every SRAM's gate shut, so its clock pin has no arrival. The check now counts an SRAM
clock pin behind a clock gate as stopped in shift mode (commit 2c72e34). On this run's partition it
then passed all six sessions, with the 14 pins reported apart (run clocks_part_c), and on the top flat
over its partitions all six too, with the 60 pins apart (run clocks_top_c).

Power
-----

Sign-off's power check at TT on the locked workload (``+test=workload``), in mW, against clean_b. The
top's columns are its own logic and SRAMs, without the partitions.

.. list-table::
   :header-rows: 1

   * - part of the power
     - partition 1.1
     - partition 1.2
     - top's own 1.1
     - top's own 1.2
   * - clock tree
     - 5.39
     - 5.03
     - 3.70
     - 3.63
   * - sequential
     - 13.96
     - 13.90
     - 7.00
     - 6.96
   * - combinational
     - 13.21
     - 13.23
     - 7.58
     - 7.87
   * - SRAMs (Liberty and the stated macro power)
     - 82.50
     - 45.05
     - 24.45
     - 14.44
   * - **total**
     - **115.05**
     - **77.20**
     - **42.73**
     - **32.90**
   * - internal
     - 63.19
     - 25.43
     - 23.95
     - 14.00
   * - switching
     - 10.87
     - 10.76
     - 6.18
     - 6.30
   * - leakage
     - 1.99
     - 2.01
     - 0.59
     - 0.60

The first four rows add up to the total. Internal, switching and leakage leave out the power that the
configuration states for each SRAM (3 mW a 256x64 and 2 mW a 256x32), which stays as it was. By SRAM
group, from ``scripts/power_groups.py`` on sign-off's power by instance (the stated power apart):

.. code-block:: text

   partition
   group                                  1.1                   1.2
   grid SRAMs                 8     24.86 mW         8      3.58 mW
   state SRAMs                3      9.32 mW         3      1.23 mW
   prior SRAMs                3      9.32 mW         3      1.23 mW
   soft-symbol SRAMs          0      0.00 mW         0      0.00 mW
   SRAM clock gates           0      0.00 mW        14      0.01 mW
   other cells           180012     32.55 mW    183866     32.14 mW
   total                 180026     76.05 mW    183894     38.20 mW

   top's own
   group                                  1.1                   1.2
   grid SRAMs                 0      0.00 mW         0      0.00 mW
   state SRAMs                0      0.00 mW         0      0.00 mW
   prior SRAMs                0      0.00 mW         0      0.00 mW
   soft-symbol SRAMs          4     12.45 mW         4      2.44 mW
   SRAM clock gates           0      0.00 mW         4      0.00 mW
   other cells           212023     18.28 mW    225151     18.46 mW
   total                 212027     30.73 mW    225159     20.90 mW

The block draws 341.7 mW against 502.9 mW in 1.1 and the target of at most 460.9 mW. The saving
is almost all in the SRAMs' internal power, the clock-pin energy of their idle cycles: 37.46 mW a
partition and 10.01 mW in the top's four soft SRAMs, 159.85 mW for the block, against the
estimates of 156.4 mW at the sustained request rate and 159.8 mW at the whole workload run's rate in run
record SRAM enable counts. The row ``ce_block:power_target``
leaves signoff/pending.

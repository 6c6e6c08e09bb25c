Sodalite-CE release notes
=========================

Release 1.4
-----------

Release 1.4 is the layout of 1.3 with a corrected hand-off SDC and corrected documents. Its figures come from
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 76ceffd with an empty build folder (run
clean_f, runs/clean_f.rst). Both levels give SIGNOFF PASS at the release bars:

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed in the same run. The routed DEF, netlist and SPEF of both levels are those of
clean_e, so every layout figure of 1.3 stands.

Changes
~~~~~~~

- Hand-off SDC: the mode SDC is sourced with the level's SPEF at SS, TT and FF loaded, so its port budgets
  count from the register nearest the routed mean clock arrival at all three corners. In 1.3 no parasitics
  were loaded and the partition's budgets counted from a register 6.2 to 8.5 ps early (run record Hand-off
  SDC reference register). The views and the SRAM path report also read parasitics before the SDC; the
  views are unchanged.
- Integration notes: the clock reference and the figures around it come from the layouts handed off (run
  clocks_top_e on clean_f's layouts). The reference register of the stream budgets is clocked 469.6 ps
  after the ``core_clk`` pin at SS, 354.4 ps at TT and 288.9 ps at FF; 1.0's table gave a flat mean of
  476.8 ps at SS. ``make clock-mean`` measures it.
- Interface specification: the input takes up to three beats ahead of its SRAM writes, a tile's writes
  take 630 cycles and one more to claim its bank, the reset and slot-strobe edges are counted, the output
  latency is bounded (67 cycles after the last lane cycle at ``LANES`` = 2, 71 at 4), and the tile-interval
  limit at ``LANES`` = 4 is 1058 cycles. The plan's range study gives the exponent range of legal input.
  The RTL does not change.

Open items
~~~~~~~~~~

- Sign-off takes the reference register afresh at each corner from its own extraction, so the hand-off SDC,
  one a mode, cannot name sign-off's register. Its own register lies within 0.1 ps of the mean at every
  corner with the hand-off SPEF, and sign-off's lie 0.1 to 2.3 ps from it at their own corners.
- The flow's routed check and final report read the flow's SDC, whose reference register was taken after
  the tree with estimated wires.
- The items of 1.3 below stand: ``ce_part_placed_slack``, the partition's 56.8% utilization, and the
  partition's minimum input budget counted from 0 ps. So do its known weaknesses.

Release 1.3
-----------

Release 1.3 signs off the block. It is built from the RTL frozen at commit cce260f, on the outline,
floorplan and limits of 1.2, with the testbench held to its locked copy; the function does not change.
Its figures come from ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit fafe47f with an
empty build folder (run clean_e, runs/clean_e.rst), which runs each level's sign-off at the release bars,
where nothing may be open. Both levels give SIGNOFF PASS there:

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports record ``"release": true``. Every project check passed in the same run. The partition's
routed layout is 1.2's (the same DEF as clean_c and clean_d); the top's differs only by its grid over the
partitions and what followed from it.

Changes
~~~~~~~

- Top grid: over each partition the top's M7 straps stand in VDD/VSS pairs every 5.4 um, VDD 0.4 um west
  and VSS 0.4 um east of each point, one pair astride the partition's centre line, in a macro grid of
  the partition's own; over the spine and the channels M7 keeps 1.2's 10.8 um pitch and its tracks for
  the top's signals (flow/ce_top/pdn.tcl). The top routes no signal on M7 over the partitions (0 um in
  clean_c and clean_e), so the straps there cost no track. A 0.8 um VDD M8 strap by the bottom edge
  leaves room for the M8 that the grid generator adds there, which had come out 0.52 um from its own
  other strap (two M8 spacing violations in route_g1).
- Clock hook: a tree net is no longer split behind a cell that is not a clock buffer, since nothing sizes
  that cell for the second buffer's load (62.6 ps at a clock gate's output in route_g1).
- SRAM clock check: the rule sits in the SRAM models (``rtl/models``) as a usage check, so the design's
  own bench at both levels counts it, at a release too; the partition's extra bench is gone. A file in the
  bench's list that binds into the models failed sign-off's design check (``bench/inside``).
- IR: the IR sum reads both levels' sign-off reports; the spread analysis stays as a project check of
  the top's grid, its pins cut at the new 5.4 um pitch.
- ``make signoff SIGNOFF_FLAGS=--release`` runs the level sign-offs at the release bars;
  ``make top-grid-image`` draws the top's M7 and M8 straps (doc/images/ce_top_grid.png).

Results against 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (clean_d)
     - 1.3 (clean_e)
   * - sign-off, partition / top
     - PASS / OPEN (ir)
     - PASS / PASS, both at ``--release``
   * - sign-off's ir check, top, VDD / VSS (at most 2.5%)
     - 2.79% / 2.70%
     - 1.87% at ``u_part0`` / 1.91% at ``u_part3``
   * - IR sum, VDD / VSS (at most 3%)
     - 1.57% / 1.11%, with the spread analysis for the top
     - 2.29% / 2.26%, from both sign-off runs
   * - spread analysis of the top, VDD / VSS
     - 1.15% / 0.77%
     - 1.08% / 0.76%
   * - setup and hold, sign-off, top
     - +5.2 ps, +9.4 ps
     - +12.6 ps, +10.4 ps
   * - setup and hold, sign-off, partition
     - +4.1 ps, +7.0 ps
     - +4.1 ps, +7.0 ps
   * - flat timing over the hierarchy, setup at SS and hold at FF
     - +0.9 ps, +7.2 ps
     - +0.9 ps, +7.2 ps
   * - clock insertion, skew and slew, flat
     - 543.4 ps, 60.4 ps, 40.1 ps
     - 542.5 ps, 60.1 ps, 40.1 ps
   * - power at full rate, block (at most 460.9 mW)
     - 341.7 mW
     - 341.7 mW
   * - cells of the block as placed (at most 418,500) / routed
     - 379,475 / 422,864
     - 379,475 / 422,842
   * - mutants, partition, all and control, by its own bench
     - 83.3% (86.7%, 95.0% with the extra bench)
     - 86.7%, 95.0%
   * - mutants, top
     - 90.0%, 90.0%
     - 90.0%, 90.0%
   * - ``make signoff`` on a fresh clone
     - 2 h 41 min
     - 2 h 40 min

Open items
~~~~~~~~~~

- ``ce_part_placed_slack``, the project's own row in signoff/pending: the partition places at -0.6 ps on
  the frozen outline, within the specification's -45 ps. Sign-off has no open item at either level.
- The partition's utilization is 56.8%, below the 62% that the floorplan sized its core for: the outline
  frozen with the RTL at 1.0 was kept while 1.1 took 23% of the partition's cells out. The outline is not
  changed in this release.
- Not done: the partition's minimum input budget derived from the top's launch at FF; its ports still
  count from 0 ps.

Known weaknesses
~~~~~~~~~~~~~~~~

- Margins stay thin in the partition: +4.1 ps sign-off setup, +0.8 ps in the flow, -0.6 ps placed.
- The placed setup repair can tip into its buffering pass on a small change of placement: trial
  m7_dense took 27,135 buffers there (run m7_dense_b), where clean_e takes 36, and overflowed in the
  spine.
- The grid generator adds M8 beside the bottom edge on its own; the 0.8 um VDD strap leaves it room, and
  a change of the M8 pattern there needs the router's check again.
- The SRAM usage check does not judge clock edges before a model's first access, nor an unknown chip
  enable (left to the four-state checks).
- The power and IR figures rest on the SRAMs' abstract, typical-only views; sign-off's DRC samples
  windows (88 of 440 in the partition, 435 of 2,173 at the top).

Release 1.2
-----------

Release 1.2 clocks each of the 60 SRAMs through a clock gate that only its own reads and writes open, to
bring the block's power under its target. It is built from the RTL frozen at commit cce260f, the commit of
that change, on the outline, floorplan and limits of 1.1, with the testbench held to its locked copy. The
function does not change: the model, the cases and the locked testbench are as they were. Its figures come
from ``make signoff`` on a fresh clone of commit 51cd63a with an empty build folder (run clean_d,
runs/clean_d.rst). Its routed layouts are those of the first release run
clean_c (runs/clean_c.rst) from commit 9b07ac5: the commits between them add the SRAM clock check to the
partition's sign-off as an extra bench, let the project's clock check count the gated SRAM pins apart in
shift mode, and record clean_c's figures, and none changes an input of the layout. The routed DEF, netlist
and SPEF of both levels have the same MD5 sums in both runs, and the GDS files differ only in their
dates, so the layout figures are cited from either run.

In run clean_d the partition gives SIGNOFF PASS and the top SIGNOFF OPEN, with only its static IR drop
open on the tool row, and every project check passes. The block as a whole is therefore not signed off.
The power target is met at 341.7 mW, and the cell target at 379,475 cells as placed.

Changes
~~~~~~~

- RTL: each SRAM wrapper clocks its macro through an ICG whose enable is the macro's request, a read or
  a write while ``scan_en`` is low, with its test input tied low (interface specification, section SRAM
  clocks). Neither reset nor ``test_mode`` opens it, and scan shift holds it shut.
- Tests: ``make gating-test`` counts every macro's clock edges against its requests in every run of the
  system testbench and in the partition unit bench, and fails on an idle macro that is clocked or a
  requested one that is not. Two wrong wrappers must fail it. It also prints the enable counts of the
  workload (run record SRAM enable counts).
- Floorplan: the partition core is held at the outline frozen with the RTL, since the gates and their tie
  cells made the netlist's estimate 0.27 um wider than the die goal allows.
- Top layout: repair buffers behind the tree are padded two sites a side, so the input stream's hold
  buffers no longer pile up at the parser's port registers, where detailed routing did not converge. A
  clock leaf whose sinks straddle a macro, and a trunk branch that the largest buffer cannot drive within
  the target, are split after global route.
- Routed ECO: the slew repair on the extracted routed layout counts a pin from 5% below the limit (10% at
  the top), repeats while any pin is over, and a last round repairs setup by sizing and swaps if the
  extracted layout misses it. The scan reorder finds a chain's output buffer back from its port.

The saving is the macro views' clock-edge energy. Both views charge 1.345 pJ on every rising and falling
clock edge whether the macro is enabled or not, and the gates take away the edges of the idle cycles.
A memory whose own views charge less while disabled would save less. The saving is judged from these
views, which are abstract and typical-only, so the power figures are estimates.

Results against 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (clean_b)
     - 1.2 (clean_d; layouts as clean_c)
   * - power at full rate, block (target at most 460.9 mW)
     - 502.9 mW
     - 341.7 mW
   * - power at full rate, partition
     - 115.05 mW
     - 77.20 mW
   * - the partition's SRAMs: Liberty power and the stated 39 mW
     - 43.50 + 39 mW
     - 6.04 + 39 mW
   * - cells of the block as placed (target at most 418,500)
     - 376,125
     - 379,475
   * - cells of the block as routed
     - 416,903
     - 422,864
   * - setup and hold, sign-off, partition
     - +20.1 ps, +7.6 ps
     - +4.1 ps, +7.0 ps
   * - setup and hold, sign-off, top
     - +13.4 ps, +10.2 ps
     - +5.2 ps, +9.4 ps
   * - flat timing over the hierarchy, setup at SS and hold at FF
     - +6.9 ps, +7.7 ps
     - +0.9 ps, +7.2 ps
   * - clock insertion, skew and slew, flat
     - 587.7 ps, 77.0 ps, 41.6 ps
     - 543.4 ps, 60.4 ps, 40.1 ps
   * - mutants, partition, all and control
     - 86.7%, 95.0%
     - 86.7%, 95.0% with the SRAM check as extra bench (83.3% by the design's own bench alone)
   * - ``make signoff`` on a fresh clone
     - 2 h 52 min
     - 2 h 41 min (clean_c: 2 h 36 min)

The power split from sign-off's power check (TT, locked workload, mW) is in runs/clean_c.rst, section
Power.

Sign-off status
~~~~~~~~~~~~~~~

Run clean_d (runs/clean_d.rst) gave, in order:

.. code-block:: text

   SIGNOFF PASS ce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ce_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every project check passed in the same run: flat timing in both modes at SS and FF, insertion, skew and
clock slew at both levels (with the SRAM clock pins that their gates stop in shift counted apart), the
IR sum, the scan shift, four-state, SLVT share, utilization and channels, and the trunk-layer report.

The first release run, clean_c (runs/clean_c.rst), on the same layouts, had given:

.. code-block:: text

   SIGNOFF FAIL ce_part (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ce_top (not signed off): 27 passed; failed: levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The mutant miss was answered by the SRAM clock check as an extra bench (commit 27f1fe9, run
mut_part_d), the record misses by the run's own figures in runs/signoff.csv, and the top's levels check
followed the partition's run. The project's clock check had failed there in shift mode on the SRAM clock
pins stopped by their gates as the specification asks; it counts them apart since commit 2c72e34, and a
self-test case shows it still fails on an SRAM clock that no clock gate stops.

Open items
~~~~~~~~~~

- ``ce_top:ir`` stays in signoff/pending with a reason that starts with ``tool:``, tried again at this
  release (runs clean_d and ir_retry, 2.79% and 2.70%). A top grid with M7 straps at half the pitch did
  not route (trial m7_dense). ``scripts/ir_spread.py`` stands in.
- ``ce_part_placed_slack``, the project's own row: the partition places at -0.6 ps on the frozen outline.
- The power target of release 1.1 is met, and its row ``ce_block:power_target`` has left signoff/pending.
- Not done in this release: the partition's minimum input budget derived from the top's launch at FF; its
  ports still count from 0 ps.

Known weaknesses
~~~~~~~~~~~~~~~~

- Margins are thin: the partition's sign-off setup is +4.1 ps and its flow setup +0.8 ps; the partition
  places at -0.6 ps. On the trials' 0.27 um wider core it placed at +27.3 ps, and the layouts change
  widely with small changes of their inputs (runs/gates_c.rst).
- In the partition, one round of the routed slew repair took setup to -45.6 ps, and the routed setup
  round brought it back to +0.8 ps by sizing on 67 nets.
- The SRAM clock check in the models counts for sign-off's mutants everywhere but at ``--release``,
  where the partition would read 83.3%.
- The savings rest on the SRAMs' abstract views, which charge the same clock-pin energy whether a macro
  is enabled or not.
- Sign-off's DRC samples windows.


Release 1.1
-----------

Release 1.1 is commit 8c2b57a. It is the same design as 1.0, from the RTL frozen at commit 792ff80, on the same outline and
under the same limits, with the testbench held to its locked copy. It takes out the cells and power that
layout added in 1.0 at their causes and removes the defects of the 1.0 hand-off. Its figures come from
``make signoff`` on a fresh clone of commit 1f4f73d with an empty build folder (run clean_b,
runs/clean_b.rst).

The block is not signed off: the partition gives SIGNOFF PASS, and the top passes every check but its static IR drop, which stays open because sign-off's ir check cannot judge a hardened partition's current (below). The cell target of release 1.1 is met; the power target is missed and stands in signoff/pending.

Changes
~~~~~~~

- Placement: global placement keeps none of its early repair (``GPL_KEEP_OVERFLOW = 0``); the resize
  stage buffers the spread placement for the limits and setup repair follows, sizing first
  (``flow/scripts/setup_after_resize.tcl``). The x4 scan flops are kept out of repair.
- Partition scan chains are stitched again by clock leaf behind a tree whose cells are held in place
  (``SCAN_REORDER``, ``CTS_FIRM_TREE``). The top's repair behind its tree no longer buffers.
- After global route's timing repair, a hook drives each clock net to its slew target on the global
  routes and repairs the data slew limits once more (``flow/scripts/slew_after_repair.tcl``). After
  detailed routing, a second hook repairs the limits on the extracted routed nets and routes only the
  changed nets again (``flow/scripts/slew_after_route.tcl``).
- The dont-use list is set in every step that sizes or inserts cells at both levels, and
  ``make layout`` fails on any barred master in the placed or routed layouts.
- Each partition view is removed before its session and must exist, newer than its database,
  afterwards (run views_b shows the failure on a broken session).
- The project checks after sign-off run side by side, and the timing checks run their corner and mode
  sessions side by side.
- The layout stages run on 8 threads.

Results against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (clean_a)
     - 1.1 (clean_b)
   * - cells of the block as placed (target at most 418,500)
     - 492,407
     - 376,125
   * - cells of the block as routed
     - 563,634
     - 416,903
   * - power at full rate, block (target at most 486.5 mW)
     - 512.1 mW
     - 502.9 mW
   * - power at full rate, partition
     - 117.05 mW
     - 115.05 mW
   * - setup and hold, sign-off, partition
     - +21.5 ps, +7.8 ps
     - +20.1 ps, +7.6 ps
   * - setup and hold, sign-off, top
     - +22.5 ps, +8.7 ps
     - +13.4 ps, +10.2 ps
   * - flat timing over the hierarchy, setup at SS and hold at FF
     - +16.8 ps, +7.7 ps
     - +6.9 ps, +7.7 ps
   * - clock insertion, skew and slew, flat
     - 585.8 ps, 85.9 ps, 43.0 ps
     - 587.7 ps, 77.0 ps, 41.6 ps
   * - cells of barred kinds at the top
     - 2,271
     - none
   * - ``make signoff`` on a fresh clone
     - 4 h 16 min (on a 15-core machine, as tried after release)
     - 2 h 52 min
   * - sign-off's DRC windows checked, partition and top
     - 88 of 440, 435 of 2,173
     - 88 of 440, 435 of 2,173

The power split from sign-off's power check (TT, locked workload, mW) is in runs/clean_b.rst,
section Power.

Open items
~~~~~~~~~~

- ``ce_top:ir`` stays in signoff/pending with a reason that starts with ``tool:``, tried again at this release:
  sign-off's ir check reads 4.15% on VDD and 4.02% on VSS against 2.5%, with each partition's whole current
  joined to the midpoints of its M6 pin rectangles (runs/ir_top.rst). ``scripts/ir_spread.py`` stands in.
- ``ce_block:power_target``, the project's own row: the block draws 502.9 mW against the target of at most
  486.5 mW. 70% of it is in the SRAMs; the three attempts and what limits them are in runs/cells_b.rst and
  runs/clean_b.rst.
- Not done in this release: the partition's minimum input budget derived from the top's launch at FF, which
  the 1.0 record named as the cause of about 2,166 hold cells a partition; its ports still count from 0 ps.

Known weaknesses
~~~~~~~~~~~~~~~~

- Margins are thin: the top's flow setup is +6.9 ps and flat setup +6.9 ps; hold is +7.6 to +10.6 ps at both
  levels and flat hold +7.7 ps; the worst clock slew is 41.6 ps against 45 ps, and the worst data slew
  57.0 ps against 60 ps.
- The top's hold cells rose from 10,359 to 11,471, and its slew buffers from 6,394 to 28,732 routed.
- The clock drive after global route leaves 14 top nets whose drivers are already BUFx24 above its 41 ps
  target on the global routes (up to 46.3 ps there, at most 41.6 ps once routed).
- The block's cells as placed (376,125) are still a third over the 280,000 estimate.
- Sign-off's DRC samples windows: 88 of 440 in the partition and 435 of 2,173 at the top.
- The top's IR analyses take the partitions as current sinks at their pins, and the partition's own drop
  comes from its own run.

Release 1.0
-----------

Release 1.0 is commit dfaf71e, the uplink channel re-estimator ``ce_top`` with four copies of the hardened partition
``ce_part``, 60 SRAMs in all, at 1105.92 MHz in ASAP7 under the long-life limits. It is built with two
estimation lanes a partition (``LANES`` = 2) from the RTL frozen at commit 792ff80. Its layouts are those
that ``make layout`` builds, the partition of run route_part_e and the top of run route_top_h, and its
figures come from ``make signoff`` on a fresh clone of commit 731ba79 (run clean_a, runs/clean_a.rst).
The commits after 731ba79 change documents, recorded figures, the pending list and the cell-class script,
which ``make signoff`` does not run, and no input of the layout or of the sign-off checks.

The block is not signed off. The partition gives SIGNOFF PASS. The top passes every sign-off check but
its static IR drop, which stays open as a fault of the tool, and every project check passes.

Sign-off status
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run
   * - ``ce_part``
     - SIGNOFF PASS, 29 checks pass
     - clean_a
   * - ``ce_top``
     - 28 checks pass; record failed on the figures of the previous layout, which were then recorded
       from this run; ir open
     - clean_a
   * - ``ce_top``
     - SIGNOFF OPEN, 29 checks pass, ir open
     - signoff_top_e

Open item
~~~~~~~~~

``ce_top:ir`` stands in signoff/pending with a reason that starts with ``tool:``. Sign-off's ir check
joins each partition's whole current to the midpoint of each of its M6 supply pin rectangles, so the
current runs up to 107 um along the partition's own pins to its centre line. It reads 4.23% on VDD and
4.09% on VSS against 2.5%, and 2.69% with the top's M7 to M9 at nearly zero resistance, so no grid above
the pins can meet the limit under that model (runs/ir_top.rst). ``scripts/ir_spread.py`` stands in. It
runs the same analysis with the partition's pins cut at the top's M7 pitch, so that each piece draws its
share, and reads 1.20% and 1.16%. With the partition's own 0.36% the sum is 1.56% and 1.52% against 3%.

Results
~~~~~~~

Figures are at SS for setup, insertion, skew and slew, and at FF for hold. All come from run clean_a, and
the sign-off figures are also in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup and hold, sign-off, partition
     - slack >= 0
     - +21.5 ps, +7.8 ps
   * - setup and hold, sign-off, top
     - slack >= 0
     - +22.5 ps, +8.7 ps
   * - flat timing over the hierarchy, both modes, SS and FF
     - slack >= 0
     - setup +16.8 ps, hold +7.7 ps
   * - clock insertion to every flop and SRAM, flat
     - at most 640 ps
     - 585.8 ps
   * - clock skew, flat
     - at most 120 ps
     - 85.9 ps
   * - clock transition at every clock tree pin, every corner and mode
     - at most 45 ps
     - 43.0 ps
   * - static IR drop, partition, sign-off
     - 0.5%
     - 0.36%
   * - static IR drop, top, spread analysis (VDD, VSS)
     - 2.5%
     - 1.20%, 1.16%
   * - static IR drop, sum of both levels (VDD, VSS)
     - 3%
     - 1.56%, 1.52%
   * - tile interval (``bench_tile_cycles``)
     - at most 2117
     - 2010
   * - die area, partition
     - at most 40,700 um^2
     - 40,698 um^2 (214.11 x 190.08 um)
   * - die area, top
     - at most 209,900 um^2
     - 209,856 um^2 (522.342 x 401.760 um)
   * - partition utilization, channels
     - at most 62%, 12 um
     - 59.5%, 10.82 um
   * - SLVT share, partition and top
     - at most 25%
     - 14.2%, 5.0%
   * - router violations and DRC
     - none
     - none; sign-off's DRC checks sampled windows only, 88 of 440 in the partition and 435 of
       2,173 at the top
   * - scan shift through all 40 chains
     - every chain shifts
     - pass, 2,364 cycles
   * - no control output unknown after reset
     - none
     - none in RTL and both routed netlists
   * - coverage of lines and branches
     - 90%
     - 100% at both levels
   * - power at full rate, partition and block
     -
     - 117.1 mW, 512.1 mW

Coverage, mutants, equivalence, gate-level simulation, crossings, LVS and the goals pass at both levels.
The routed netlists are also proved equal to the RTL by the project's own check in CI.

Hand-off
~~~~~~~~

``make handoff`` collects the views of both levels from the routed layouts into
``build/handoff/ce_part/`` and ``build/handoff/ce_top/``, with the kit-derivation script beside them. It
fails when any file is missing or empty, and ``make signoff`` runs it at its end. The files are the
final database and DEF, GDS (the top's with the partitions merged), LEF, timing models at SS, TT and FF,
the routed netlist, SPEF, flat SDC of both modes, the scan chain list, the trunk-layer report with its
picture and the kit grade. The integration notes, section Hand-off files, say which target builds each
one. No view is committed.

Known weaknesses
~~~~~~~~~~~~~~~~

- Margins are thin: hold is +7.7 to +8.8 ps at both levels, and the worst clock slew is 43.0 ps
  against 45 ps.
- The top holds 2,271 cells of kinds that the platform bars (runs/cells.rst): the flow sets no dont-use
  list in some of its steps.
- The block's routed cells are twice the 280,000 estimate, mostly buffers for the 60 ps transition limit.
- Sign-off's DRC samples windows: 88 of 440 in the partition and 435 of 2173 at the top.
- The top's IR analyses take the partitions as current sinks at their pins, and the partition's own
  drop comes from its own run.

Estimates
~~~~~~~~~

- The SRAMs have a typical Liberty view only, so arcs through them in the slow and fast models, and slack
  on paths that start or end at an SRAM, are estimates.
- Power and IR drop take 3 mW for each 256x64 SRAM and 2 mW for each 256x32, with the logic's activity
  from the workload run.
- The IR analysis takes the supply as ideal at the bump feed points. The bump map is in the integration
  notes, section Power and bumps.

Sodalite-CE design review
=========================

The plan was reviewed before any design work, from the requirements and the plan alone. The review worked
concrete cases through three areas: ordinary operation, limits and mode changes, and the budgets (area, pins,
timing across boundaries and corners, clocks and power). Only faults that could be shown with a failing case
were kept. Each one below has its fix in the plan or the interface specification, and no requirement was
eased to make a case pass.

Bench runs are named as the system testbench takes them (``+test=NAME``). Sign-off's bench check runs all
eleven of them, and passed in runs signoff_part_c and signoff_top_a. Implementation runs are named as in
runs/runs.csv. Where a finding is not yet covered, the last column says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 31 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR1
     - high
     - Soft and prior beats offered back to back. A soft beat needs 8 write cycles into the two single-port
       SRAMs of its load bank, but ``s_axis_tready`` fell only on a busy bank, so beats 2 to 8 of a burst were
       lost. The input link is 63 to 84% busy, not a third as planned.
     - ``s_axis_tready`` is also low while three beats wait for their writes. Prior slices are spread over the
       three RB SRAMs (3 cycles a beat). Loading takes 631 cycles of a tile interval, 630 of them writes.
     - ``+test=backtoback``, and ``+test=workload`` with ``bench_tile_cycles`` = 2010 against 2117 (run
       signoff_top_a)
   * - DR2
     - high
     - First cycle of an RB window. All four lanes need a different prior word from the one RB SRAM, and the
       next tile's prior writes want the same port.
     - Each lane has two double-buffered prior registers, loaded during the previous RB window. Prior writes
       go only into cycles without a read of that SRAM.
     - Assertion ``one_request`` in ``sram_256x64`` and ``sram_256x32``, over ``+test=workload`` with the
       priors of tile k+1 arriving during tile k
   * - DR3
     - high
     - The lanes run in lockstep, so both engines write the state SRAM of RB 0 in the same four cycles when
       its accumulators close. Smoother reads collide with them in the same way.
     - Engine 1 issues four cycles after engine 0, so the writes of an RB take 2 ``LANES`` consecutive cycles
       (eight at ``LANES`` = 4, four from the one engine at ``LANES`` = 2). Smoother reads keep out of the
       write windows (second review, case 5).
     - Assertion ``one_request`` in the state SRAMs' wrappers, over ``+test=workload``, where forward and
       smoother passes overlap
   * - DR4
     - medium
     - One 12-entry state file had to hold the forward state of tile k+1 and the smoother state of tile k,
       which is 24 live entries. At ``LANES`` = 2 antennas 2 and 3 were never served, and the 2016-cycle
       limit left no margin.
     - Separate forward and smoother state files. At ``LANES`` = 2 lane a takes antennas a and a+2, an engine
       serves 24 taps in two 16-slot rounds, and the limit is 2117 cycles.
     - ``+test=workload`` over six consecutive tiles against the model. At ``LANES`` = 2 the synthesis
       (run synth_lanes2) and the sign-off bench (run signoff_top_a).
   * - DR5
     - medium
     - A strobe activates a new AR coefficient during the lane phase of tile k. The smoother of tile k then
       uses the new value against a P_p stored with the old one, and the output differs from the model. A
       strobe during loading changed the geometry in the middle of a tile.
     - Every tile copies the active configuration at its first beat and carries the copy to its last output
       beat. Activation was later moved to the marked tile (second review, case 1).
     - ``+test=config_strobe``
   * - DR6
     - high
     - The strobe crossed as a toggle. With the toggle at 1, ``rt_rst_n`` alone clears it and the core sees a
       strobe. ``core_rst_n`` alone clears the synchronizer and the edge register sees a strobe after
       release, so a configuration goes active early.
     - The strobe crosses as a level one ``rt_clk`` cycle long and the core acts on its rising edge. The edge
       register loads the synchronizer output during a core reset and for three cycles after. The minimum
       lengths are in the interface specification, section Resets.
     - ``+test=slot_reset`` (the level in each cycle of its transfer), ``+test=core_reset``,
       ``+test=rt_reset``, ``+test=both_resets`` from a random start state
   * - DR7
     - high
     - Gating the handshakes with the asynchronously asserted root reset drops them in mid-cycle against a
       fabric that times them synchronously. After release the first beat reaches a partition whose port
       register is still in reset.
     - Synchronous resets throughout. ``s_axis_tready`` and ``m_axis_tvalid`` come from flops that clear
       with the logic and rise only after the deepest level of the reset tree has released.
     - ``+test=first_after_reset``, and assertion ``ports_closed_in_reset`` in ``ce_top`` that both are low
       while any level of the reset tree is asserted
   * - DR8
     - medium
     - P in 16-bit fixed point, 40 dB SNR and a static channel. P_p rounds to 0 from symbol 2, K becomes 0 and
       the smoother gain is 0/0. The error variance ends 8.5 dB worse than ideal.
     - Every stored P is a uf16 with its own exponent. The reciprocal input is raised to 2^-47, K is 0 when
       N is 0, and sigma^2 is raised to its least positive value.
     - ``+test=numeric`` (seven tiles: 40 dB static channel, RBs with N = 0, sigma^2 = 0, full scale, P_f near
       underflow, a = 0), and the range study (``model/range_study.py``) in the plan
   * - DR9
     - high
     - The first stage budget of 700 ps left out the derate on the unshared clock paths (about 50 ps) and the
       skew budget, so every pipeline was about 14% short of stages.
     - About 600 ps a stage inside a partition and 520 ps across its boundary, derived in the plan. Pipeline
       neighbours sit under one H-tree branch.
     - Sign-off slack at SS and FF with OCV and aging on the clock paths, +4.1 ps in the partition and
       +5.2 ps at the top, and flat timing across the hierarchy, +0.9 ps setup at SS and
       +7.2 ps hold at FF (run clean_c)
   * - DR10
     - high
     - The SRAMs alone draw 1.44 W/mm^2 in a partition. At about 2.2 W/mm^2 with one source point per 50 um
       bump, the top's drop came to 3.7% against a 2% share, while a partition used about 0.3% of its 1%.
     - Split as 0.5% in a partition and 2.5% at the top. The top has 2 um M8 straps alternating every
       6.25 um and three 2 um M9 straps of each net under each bump column, and the sources are points on
       all three straps under each 16 um pad. From release 1.3 the top's M7 stands in VDD/VSS pairs every
       5.4 um over each partition, one pair astride its centre line, where sign-off's ir check joins the
       partition's current to its pins.
     - Partition 0.42% (sign-off). Top 1.87% on VDD and 1.91% on VSS by sign-off's own ir check, and the
       sum 2.29% on VDD and 2.26% on VSS (run clean_e; in 1.2 the check read 2.79% and 2.70%, run
       clean_d). The spread analysis of the same grid reads 1.08% and 0.76%.
   * - DR11
     - medium
     - The recursion as first written put four dependent multiplies in the P loop, which needs 19 stages
       against the 16-cycle bound.
     - Rewritten with R = 1/D, so the loop holds one reciprocal and two multiplies, 13 stages.
     - tests/unit/kalman_engine (a tap steps every 16 cycles, fixed latency of both pipelines), and the
       placed partition at SS, +13.9 ps with the engine inside (run r10)
   * - DR12
     - medium
     - In the MX and R180 copies, M4 pins need the copy's top edge at 24 nm modulo 48 nm and M6 pins at 32 nm
       modulo 64 nm. Both cannot hold, so one layer's pins land 8 nm off track.
     - Partition signal pins are on M4 alone. The spine edge still has room for all of them at two-track
       pitch, as counted in the plan.
     - Top routed with no router violation (runs route_top_c and route_top_e), and the floorplan check in
       CI, which fails on a partition pin off the top's tracks
   * - DR13
     - low
     - The north pin span was given as 80 um, wider than the 70 um spine. At two-track pitch on M5 and M7 it
       needs about 57 um.
     - Span corrected to about 57 um.
     - Floorplan check in CI on pin edges and layers. The north pins span 56.5 um as laid out (run
       route_top_c).
   * - DR14
     - medium, no change
     - Read as the planned size, the locked ``cells`` figure of 124,000 lets through a partition that is
       already past the 110,000 cells that sign-off can hold on this machine.
     - No change to the lock. ``cells`` is a ceiling at twice each level's estimate, because synthesis
       settings alone move the count by half. The machine's capacity is held in the plan, and ``LANES`` is
       chosen from the first synthesis.
     - Runs synth_lanes4 and synth_lanes2. At ``LANES`` = 4 the partition came to 128,848 cells, over
       both the ceiling and the capacity, so ``LANES`` = 2 (64,610). The top is 34,368.

Second review
-------------

The revised plan and the interface specification were worked through again. The six cases below held
against the plan as it stood, and each now has an outcome in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 38 24

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - A configuration that switches at the slot strobe, which is asynchronous to the stream, could break the
       framing or give a tile the wrong coefficients.
     - Fixed. The staged configuration becomes active only when a tile marked in ``s_axis_tuser[2]`` is
       accepted, and a marked tile waits for a slot event. The geometry is only ``rb_base``, so the framing
       never changes. The rules are in the interface specification, section Configuration and the slot
       strobe.
     - ``+test=config_strobe``, ``+test=slot_reset``
   * - 2
     - A synchronous reset cannot reach the lanes and engines while their clock gates are closed.
     - Fixed. Every functional clock-gate enable is ORed with the local reset. The 24-cycle minimum core
       reset covers the reset tree, the gate opening and one gated edge.
     - ``+test=both_resets`` from a random start state
   * - 3
     - Grid beats of the next tile sent ahead of the soft beats of the current one hold the load bank, and
       the stream hangs.
     - Settled as an interface rule. Every beat of a tile comes before the first beat of the next tile, and
       the kinds may come in any order within a tile.
     - ``+test=backtoback``, with several orders within a tile
   * - 4
     - The starting state of the filter on each tile, and the source of q, were not defined.
     - Specified. Each tile restarts at symbol 0 from the prior of symbol 0 with P0, a = 1 and q = 0. P0 and
       q are configuration fields.
     - ``+test=numeric``, ``+test=workload``
   * - 5
     - Smoother reads in fixed slots collide with forward writes when a tile starts late.
     - Fixed. A smoother read is issued only where it ends before the next write window, and freely while no
       tile is in its lane or forward phase. The SRAM wrapper asserts one request per cycle.
     - ``+test=backpressure``, ``+test=random`` with late tile starts, and assertion ``one_request``
   * - 6
     - A single exponent per tile cannot hold P, which spans about 2^21 within a tile.
     - Option removed. Every stored P_f, P_p and P_s is a uf16 with its own exponent (2^-47 to 2^16).
     - ``+test=numeric``, and the range study (``model/range_study.py``)

Findings at LANES = 2
---------------------

Setting ``LANES`` to 2 halves the lanes and engines of a partition and doubles the tile interval. The revised
plan was worked through again for the cases that this changes, and two faults could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 9 31 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR15
     - high
     - The workload run at ``LANES`` = 2 gives ``tile_cycles`` 2010. The top's locked goal
       ``bench_tile_cycles`` was then at most 1058, the four-lane figure, and four lanes give a partition
       of 128,848 cells that sign-off cannot hold. No legal ``LANES`` meets both.
     - The locked goal is now at most 2117 cycles, the two-lane figure (5% over the 2016-cycle lane phase),
       since the requirements let throughput scale with lanes. The bench run meets it.
     - ``+test=workload`` with ``bench_tile_cycles`` = 2010, and sign-off's goals check against 2117
       (run clean_c)
   * - DR16
     - medium
     - The die was derived from 62,000 cells a partition at 0.13 um^2 each. At ``LANES`` = 2 a partition
       holds 11,292 um^2 of cells once its 16,528 registers are scan flops, and 8,778 um^2 of SRAMs. In the
       planned core of 175 x 154.44 um that is 74% utilization before any repair, against the 62% target.
     - The floorplan sizes the core from the synthesized netlist, with scan flops counted and a 50%
       allowance for repair. The plan derives the partition of 214.11 x 190.08 um and the die of
       522.3 x 401.8 um from it, and that outline stays frozen with the RTL.
     - Placement at ``LANES`` = 2 (run place_lanes2), and the utilization check at the routed layout,
       56.8% (run clean_c; 59.5% in 1.0, with more repair cells)

Findings on the SRAM clock gates
--------------------------------

Release 1.2 clocks each SRAM through a gate of its own (interface specification, section SRAM clocks).
The change was worked through for the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 31 30 24

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR17
     - medium
     - A gate that stays open clocks an idle SRAM. The SRAM models ignore an edge without chip enable,
       so every output of the system testbench stays as it was and only power changes.
     - The SRAM clock check counts each macro's clock edges against its own requests in every cycle.
     - ``make gating-test``, which must also fail on the two bad wrappers in tests/cases/gating
   * - DR18
     - medium
     - The gate's latch takes its enable while the clock is low. An enable that settles after the rising
       edge at the gate would pass or drop the edge of the wrong cycle.
     - The enable is the wrapper's request, which comes from registers, and sign-off times the gate's
       clock-gating check at both corners.
     - clock-gating checks of +340.0 ps as placed and +219.6 ps after the tree in the partition, +304.9 ps
       at the top (runs g1 and tA4); sign-off's slack check, which passed at both levels (run clean_c)
   * - DR19
     - low
     - A request during scan shift would clock an SRAM with chain data on its inputs.
     - The enable is cleared by ``scan_en`` and the gate's test input is tied low, so shift never opens it.
     - the partition unit bench under the SRAM clock check, in which state SRAM 2 requests four writes while
       ``scan_en`` is high and no edge passes (``make gating-test``)

Open items
----------

- None from the design review. Sign-off's own ir check on the top (DR10), which stood in signoff/pending as a
  fault of the tool until release 1.2, passes from release 1.3 (run clean_e).

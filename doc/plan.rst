Sodalite-CE plan
================

Sodalite-CE refines uplink channel estimates between detector passes for one 100 MHz NR carrier with 16
receive antennas and two layers. For each tile of 3 resource blocks (RB) by 14 symbols it cancels the other
layer with its prior estimate, correlates the received grid with the conjugate soft-symbol mean and
accumulates one measurement per antenna, layer, RB and symbol. A scalar Kalman filter and an RTS smoother then
run along the 14 symbols of each of these taps. The block runs at 1105.92 MHz (904.2 ps), nine times the
122.88 MHz sample rate, in ASAP7 and under the long-life limits.

The block is one top, ``ce_top``, around four copies of one hardened partition, ``ce_part`` (instances
``u_part0`` to ``u_part3``). Partition p serves antennas 4p to 4p+3. The top parses the input stream, holds
the soft symbols, forms the normalizers, drives the lane schedule to all partitions in lockstep and merges the
smoothed taps onto the output stream. The ports, beat formats, arithmetic and reset behaviour are given in
the interface specification, and this plan does not repeat them.

Data flow
---------

Every input beat carries one kind of traffic: grid, soft symbols, priors or configuration. Grid and prior
beats are laid out in 256-bit partition slices, so the top sends slice p to partition p and never moves a bit
between slices. Soft symbols stay in the top.

=========  ============  ====================  =============
beat       beats a tile  write cycles a beat   cycles a tile
=========  ============  ====================  =============
grid       252           1                     252
soft       32            8 (the last beat 4)   252
prior      42            3                     126
total      326                                 630
=========  ============  ====================  =============

A grid beat writes one word into each antenna's grid SRAM. A soft beat writes 16 words into the two SRAMs of
the load bank, two a cycle. A prior slice writes 8 words spread over the three RB SRAMs, at most three into
one of them. The parser holds up to three beats ahead of these writes, and a tile takes at least 630 write
cycles of the tile interval and one more to claim its load bank. Prior writes that give way to broadcast prior
reads add a few cycles.

Once a tile's grid, soft and prior banks are full and its state bank is free, its lane phase starts. It is
2 ``LANES`` prior reads, then 504 x 8 / ``LANES`` lane cycles without a gap, in the order symbol, antenna
group, RB, subcarrier and layer. At ``LANES`` = 2 that is 4 reads and 2016 cycles. The forward filter follows
the lanes one step per tap as each RB window closes. The smoother of a tile runs during the lane phase
of the next tile and is paced by output credits. A tile yields 16 x 2 x 3 x 14 = 1344 smoothed taps, which is
672 output beats with both layers in one beat.

Throughput
~~~~~~~~~~

The lane phase never stalls inside a tile, so flow control works on whole tiles and output back-pressure
only delays the next tile start. With input offered every cycle and ``m_axis_tready`` high, the lane phase
of 2016 cycles at ``LANES`` = 2 sets the tile interval. The input link is then busy for 631 of those cycles
and the output link for 672, about a third each.

The throughput figure is the mean tile interval at the output in the workload run, printed as
``FIGURE tile_cycles N`` and recorded by sign-off as ``bench_tile_cycles``. The limit is 5% over the lane
phase, which is 2117 cycles, and the top's locked limits hold it as a goal. The workload run gives a mean
of 2010 cycles over its six tiles, measured between the tiles' last output beats, and the sign-off bench
reports the same 2010, within the goal (run clean_a).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - level
     - unit
     - function
   * - top
     - ``in_parser``
     - Port registers at the north edge, kind decode, write sequencing of soft and prior beats, and the
       partition copies. Grid data takes one register stage from the work register to a north partition's
       ``wr_*`` port and two to a south partition's, through the south slice. Prior writes reach every
       partition two cycles after issue.
   * - top
     - ``soft_buffer``
     - Four 256x64 SRAMs in two banks of two, one word per RE.
   * - top
     - ``bcast``
     - Reads the soft bank in lane order, forms the normalizers N of both layers and drives ``bc_*`` from one
       register copy per partition, so every partition sees the same lane cycle at the same edge.
   * - top
     - ``tile_seq``
     - Starts a lane phase when a tile's banks are full in every partition and its state bank is free.
   * - top
     - ``cfg_regs``, ``slot_sync``
     - Staged and active configuration, the per-tile copy, the slot strobe crossing and the slot flag.
   * - top
     - ``out_merge``
     - Takes the four ``tap_*`` streams by credit, merges them in the fixed output order and drives
       ``m_axis_*`` from registers at the south edge.
   * - partition
     - ``grid_buffer``
     - Eight 256x64 SRAMs, one per antenna and bank, 252 words a tile.
   * - partition
     - ``prior_buffer``
     - Three 256x32 SRAMs, one per RB, holding both banks, and two double-buffered prior registers per lane.
   * - partition
     - ``est_lane``
     - ``LANES`` copies (2). Cancels the other layer, correlates with the conjugate mean and accumulates per
       RB. The grid word is registered after the SRAM before any multiply.
   * - partition
     - ``kalman_engine``
     - ``LANES``/2 copies (1). A 16-slot pipeline that carries one tap step a slot for the forward filter and
       the smoother, with separate forward and smoother state files.
   * - partition
     - ``state_buffer``
     - Three 256x64 SRAMs, one per RB, in two banks. A word holds h_f, P_f and P_p of one tap and symbol.
   * - partition
     - ``tap_out``
     - Smoothed taps and error variances to the top, held back by credit.

A lane takes one RE and layer a cycle. At ``LANES`` = 2 lane a serves antenna a in antenna group 0 and
antenna a+2 in group 1, and the lane phase runs the whole of a symbol for group 0 before group 1. The one
engine serves both lanes, which is 24 taps (4 antennas, 2 layers, 3 RB) in two rounds of 16 slots, one round
for each group. At ``LANES`` = 4 there is one group, lane a takes antenna a, and engine e serves lanes 2e and
2e+1, which is 12 taps in one round.

An engine starts the four steps of an RB window in four consecutive cycles, so the state writes of a window
reach state SRAM r in 2 ``LANES`` consecutive cycles, four at ``LANES`` = 2. At ``LANES`` = 4 engine 1 starts
four cycles after engine 0, which makes eight. The forward state of tile k+1 and the smoother state of tile k
are live at the same time, which is why the engine has two state files.

Which requests may meet on a grid, soft, prior or state SRAM and on the output link, and what happens then, is
given in the interface specification, section Requests that meet on one resource. The one-request rule is
checked by an assertion in every SRAM wrapper.

Configuration
~~~~~~~~~~~~~

A configuration beat is staged, becomes active when a marked tile is accepted, and every tile carries its own
copy from its first beat to its last output beat. The rules, including the wait of a marked tile for a slot
event, are in the interface specification, section Configuration and the slot strobe. The tile geometry is
only ``rb_base``, so a configuration change never changes the framing of the stream.

Memories
--------

=========  ======================================  =====  ==========================
level      macro                                   count  contents
=========  ======================================  =====  ==========================
top        fakeram_256x64 (16.72 x 42 um)          4      soft symbols, 2 banks x 2
partition  fakeram_256x64                          8      grid, 4 antennas x 2 banks
partition  fakeram_256x64                          3      Kalman states, one per RB
partition  fakeram7_256x32 (8.36 x 42 um)          3      priors, one per RB
=========  ======================================  =====  ==========================

That is 4 + 4 x 14 = 60 SRAMs. They are single-port with one cycle of read latency and 218 ps from clock to
output in the typical view, which is the only view the kit has. Every SRAM sits behind ``sram_256x64`` or
``sram_256x32``. The wrappers carry the project's own simulation model, because the kit's model ORs a write into the old
word, and they hold chip enable low while scan shifts. From release 1.2 each wrapper clocks its macro
through a clock gate opened only by its requests (section Clock gating).

Kalman engine
-------------

The forward step and the smoother step are defined in the interface specification, section Number formats
and arithmetic, and executed bit-exactly by ``model/ce_arith.py``. The forward step is written with R = 1/D
so that the loop from a tap's state read to its state write holds one reciprocal and two multiplies. The
products a^2 N, q N + sigma^2, sigma^2 a^2 and sigma^2 q do not depend on the state and are formed per RB and
symbol ahead of the loop.

=========================================  ======
P loop step                                stages
=========================================  ======
state read                                 1
(a^2 N) P_f, a^2 P_f, (sigma^2 a^2) P_f    2
adds for D, P_p and the numerator          1
reciprocal (seed table and Newton step)    6
numerator times R, and K = R P_p           2
state write                                1
total                                      13
=========================================  ======

The bound is 16 cycles, because an engine interleaves the 12 taps of a round in 16 slots. At ``LANES`` = 2
the engine runs two rounds a symbol, one for each antenna group, and the bound stays the same. The h update
hangs off R and K. Its own state read can sit later in the step than the P read, so the h path does not
lengthen the loop. In the smoother the reciprocal of P_p(s+1) and the gain G come from stored forward
values, so only (G G) P_s(s+1) + q t is carried from step to step.

Number formats and range study
------------------------------

Variances are stored as uf16, with each stored P_f, P_p and P_s carrying its own exponent, and are worked
on as xf inside the engines. Both formats and every rounding rule are defined in the interface
specification, section Number formats and arithmetic.

The choice comes from the range study, ``model/range_study.py``. It runs four tiles of 96 taps for each
scene through the bit-exact model and through a floating-point filter on the same lane sums, with P stored
in three ways: as uf16, as 16-bit Q0.16, and as a 16-bit mantissa under one exponent per tile. The error
variance is that of h_s against the true channel, relative to the channel power (0.5). The figures below are
its output.

.. list-table::
   :header-rows: 1
   :widths: 26 15 15 8 9 9 9 9

   * - scene
     - P_f
     - P_p
     - span (log2)
     - float (dB)
     - uf16 adds (dB)
     - Q0.16 adds (dB)
     - tile exponent adds (dB)
   * - 40 dB static, good prior
     - 2^-20.7 to 2^-16.9
     - 2^-20.6 to 2^-6.6
     - 14.0
     - -30.0
     - +0.01
     - +8.31
     - +2.37
   * - 40 dB static, fresh prior
     - 2^-20.7 to 2^-16.9
     - 2^-20.6 to 2^-1.0
     - 19.7
     - -23.0
     - +0.00
     - +10.53
     - +10.53
   * - 20 dB mobile, good prior
     - 2^-10.3 to 2^-10.2
     - 2^-4.9 to 2^-4.3
     - 5.9
     - -18.6
     - -0.00
     - +0.00
     - +0.00
   * - 0 dB mobile, fresh prior
     - 2^-4.7 to 2^-3.8
     - 2^-3.9 to 2^-1.0
     - 3.7
     - -11.4
     - -0.00
     - -0.00
     - -0.00

The span is the largest ratio of P_f and P_p within one tile. At 40 dB a fresh prior spans nearly 2^20,
and both 16-bit fixed point and a per-tile exponent lose 10.5 dB there, while uf16 stays within 0.01 dB
of the floating-point filter. The stored P_f and P_p keep more than 2^26 of margin below the uf16 range and
2^17 above it.

The study also records the exponent of every non-zero xf value, including a tile with sigma^2 at its
floor, and saw -95 to 46 in these scenes. Legal input reaches further. With a at or near its least non-zero
value (2^-16), q near 2^16 and sigma^2 at its floor, the model's xf exponents go down to about -205. The
engines carry a 10-bit signed exponent (-512 to 511), which holds every value of legal input, so they stay
bit-exact with the model.

The reciprocal input is raised to at least 2^-47, K is 0 when N is 0, and sigma^2 is raised to its least
positive value, so the corner cases of the numeric run cannot divide by zero.

Sizing parameter LANES
----------------------

``LANES`` sets the number of estimation lanes per partition, with one engine per two lanes. It is a constant
of the package, and its legal values are 2 and 4. The requirements planned 4 and accept 2. The block is built with
``LANES`` = 2, chosen from the first synthesis as the value whose partition count comes nearest the planned
62,000 cells, with no level over the 110,000 synthesized cells that sign-off can hold on one level.

Both values were synthesized with the project's synthesis script at the SS corner with LVT, RVT and SLVT
cells, a 904.2 ps clock and every register kept (runs synth_lanes4 and synth_lanes2, run record First
synthesis and the choice of LANES).

.. list-table::
   :header-rows: 1
   :widths: 26 17 17

   * - ``ce_part``
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - cells
     - 128,848
     - 64,610
   * - registers
     - 28,452
     - 16,528
   * - ``kalman_array``
     - 103,347
     - 50,730
   * - lanes
     - 22,418
     - 11,213
   * - grid and prior buffers
     - 825 and 275
     - 837 and 279
   * - rest (ports, reset, gates)
     - 1,983
     - 1,551
   * - synthesis estimate at 904 ps
     - missed by 31 ps
     - met, 3 ps to spare
   * - lane cycles a tile
     - 1008
     - 2016

At ``LANES`` = 4 the partition is 128,848 cells, more than twice the plan. It is over the machine's capacity
and over the locked ceiling of 124,000. The engines account for the difference: about 45,000 cells each,
where the plan had 18,000 for both, while the four lanes came to 22,418 against 36,000 planned. At
``LANES`` = 2 the partition is 64,610 cells, 4% over the plan and 59% of the capacity.

The price is throughput. The lane phase doubles to 2016 cycles and sets the tile interval, which the
two-lane limit of 2117 cycles allows (see Throughput). ``LANES`` = 4 still builds from the package constant,
but it is not laid out. No logic is added or kept to reach a size.

Size and area
-------------

The counts are from the first synthesis at ``LANES`` = 2 (runs synth_lanes2 and synth_lanes4 for the top).
Areas are synthesis figures before scan insertion and repair. Standard cells are taken at their Liberty area,
and SRAMs at the area of their LEF views.

=========  =======  =========  ===============  ===========================  ============
level      cells    registers  cell area (um2)  macro area (um2)             total (um2)
=========  =======  =========  ===============  ===========================  ============
partition  64,610   16,528     10,087           8,778 (11 x 702, 3 x 351)    18,865
top        34,368   16,253     about 6,400      2,809 (4 x 702)              about 9,200
block      292,808  82,365
=========  =======  =========  ===============  ===========================  ============

The block is 4 x 64,610 + 34,368 = 292,808 synthesized cells, against about 280,000 placed cells in the
requirements. The mean partition cell is 0.156 um^2 rather than the 0.13 um^2 first assumed, because a
quarter of the cells are registers and they hold about half of the cell area.

Every register becomes a scan flop after the floorplan, which adds 0.0729 um^2 (SDFHx1 against DFFHQNx1), so
a partition holds 10,087 + 16,528 x 0.0729 = 11,292 um^2 of cells before repair. Utilization is the area of
standard cells and macros over the core area, measured on the final layout without fill, and it must be at
most 62%. Without repair a partition would need (11,292 + 8,778) / 0.62 = 32,370 um^2, which is 20% more
than the 27,027 um^2 (175 x 154.44 um) derived from the cell estimate.

Partition core
~~~~~~~~~~~~~~

Repair adds far more than that. In release 1.0, placement buffers for the 60 ps transition limit, the clock
tree and hold cells took the routed partition to 110,784 netlist cells and the routed top to 120,498, which
is 563,634 for the block (run clean_a, run record Cells by class). In release 1.1 global placement keeps none
of its early repair and setup repair sizes before it buffers, and the routed partition holds 85,005 netlist
cells, the routed top 76,883 and the block 416,903 (376,125 as placed, run clean_b). In release 1.2, with the
SRAM clock gates, they are 86,857, 75,436 and 422,864 (379,475 as placed, run clean_c), and in release
1.3, with the top's new grid, 86,857, 75,414 and 422,842 (379,475 as placed, run clean_e). The core was kept as
1.0 sized it, and from release 1.2 it is held at that frozen outline rather than sized again from the netlist: the cell area fell from 14,724 to 13,619 um^2 in the partition, which leaves more room for
decaps within the 62% target. The floorplan therefore sizes the core
from the synthesized netlist, with every flop counted as its scan flop and an allowance g for the cell area
that repair adds by the routed layout:

   core area = (cell area x (1 + g) + SRAM area) / 0.62

The allowance was found on routed layouts, because cell area grows with the core (run record Partition to
GDS).

.. list-table::
   :header-rows: 1

   * - run
     - allowance g
     - core (um)
     - utilization
   * - route_part_a
     - 35%
     - 205.0 x 181.5
     - 63.4%
   * - route_part_d
     - 50%
     - 211.9 x 187.9
     - 61.2%
   * - route_part_e
     - 50%
     - 211.9 x 187.9
     - 59.5%

Runs at 43% and 55% bracketed the choice (route_part_b and route_part_c). route_part_e is the current
partition, with the core of route_part_d and the channel-end straps of the power grid. The core is 1.13 wide
to 1 high, as in the first estimate, but at least as wide as the grid SRAM row (171.8 um, see Partition
interior) and as tall as both SRAM rows with a 40 um lane band between them (124 um). Its height is a whole
number of row pairs, its width a whole number of sites, and a 1.08 um margin surrounds it. This gives:

- a core of 211.95 x 187.92 um (39,830 um^2, 348 row pairs);
- a partition of 214.11 x 190.08 um, whose 40,698 um^2 meet the locked goal of at most 40,700 um^2
  (run signoff_part_c).

The locked ``cells`` figures (124,000 and 60,000) are ceilings on the synthesized count, at twice each
estimate. The current netlists are 60,184 cells in the partition and 34,377 in the top (runs signoff_part_c
and signoff_top_a), 49% and 57% of the ceilings. The working limit is the machine's capacity of about
110,000 synthesized cells on one level.

Timing
------

Setup is closed at SS, 0.63 V, 100 C, and hold at SS and FF. The SDC is in ps. Cells and nets get a late
derate of 1.113 (5% OCV times the 6% aging derate) and an early derate of 0.95, on clock and data paths alike.
The SRAMs have only a typical view and get 1.166 late and 0.90 early. The flow derives these settings, the
transition limits and the clock trunk layers from the installed kit at build time, and they only tighten the
kit's own.

``scripts/derive_grade.py`` (``make grade``) reads the SS Liberty of the LVT, RVT and SLVT cells and of both
SRAMs, the kit's technology LEF and the platform's routing settings (``MIN_ROUTING_LAYER``,
``MIN_CLK_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``). From them it derives:

- the derates above, the 6% aging on top of the 5% on-chip variation, and 10% for a macro with a typical
  view only;
- transition limits of 60 ps on data and 45 ps on clocks, each at most the kit's lowest Liberty
  ``max_transition``;
- routing on M1 to M6 in the partition and M1 to M7 at the top, clock trunks on M5 and M6 and on M5 to M7,
  and leaves on M2 to M4, each inside the kit's own layers.

It writes ``build/kit/grade.tcl`` for the SDC and ``build/kit/grade.mk`` for the flow, and removes both
first. It stops with ``GRADE FAIL``, and writes nothing, when any derived value would loosen the kit's own
or fall under the sign-off floors, and the self-test shows it doing so on a stub kit.

Stage budget
~~~~~~~~~~~~

A launch and capture pair inside a partition shares its clock path down to one H-tree branch, which leaves
about 300 ps of unshared clock path. The late and early derates differ by 0.163 on that path. Across the
partition boundary the unshared path runs from the split in the top's trunk through the whole partition tree,
about 480 ps. The flop figures are for an SDFHx1 at SS with 40 ps slews: about 70 ps from clock to QN (78 ps
derated) and up to 45 ps of setup for a falling D.

==================================================  ==================  ====================
item (ps, derated as the timer reports it)          inside a partition  across the boundary
==================================================  ==================  ====================
period                                              904.2               904.2
setup uncertainty                                   -30                 -30
skew budget                                         -60                 -120
derate on the unshared clock path (0.163 of it)     -49                 -78
clock to QN and setup                               -123                -123
left for logic and wire                             642                 553
planned                                             600                 520
==================================================  ==================  ====================

The 42 ps and 33 ps kept back cover the detours and coupling that only routing shows. 600 ps is 12 to 16
ASAP7 gate levels at SS, so an 18x18 multiply takes two stages and the reciprocal about six. Pipeline
neighbours are kept under one H-tree branch so that their unshared clock path stays near 300 ps.

An SRAM read feeds only a register. The derated clock to output is 254 ps in the typical view, but the SS
figure is not known and may be much larger, so nothing else is placed in that stage.

Port and boundary budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget is the delay outside the pin, counted from the mean arrival of the pin's clock at the block's
registers, taken midway between early and late. The SDC names the register nearest that mean as the
reference. Sign-off times the top with the partitions' timing views, so for the stream ports the mean is over
the top's own registers. At SS it is 469.6 ps after the ``core_clk`` pin, and the hand-off SDC's reference
register is clocked within 0.1 ps of it at every corner (run clocks_top_e). Flat over every ``core_clk``
register and SRAM, the partitions included, the mean is 459.1 ps, and the project's flat timing counts from
that one. The minimum delay outside every pin is 0.

=========================  =========  ===================================================================
interface                  budget     note
=========================  =========  ===================================================================
``s_axis_*`` input         360 ps     locked external share, port registers at the north edge
``m_axis_*`` output        405 ps     locked external share, port registers at the south edge
``ce_part`` pins, in/out   316 ps     35% of the period, registers on both sides of the pin
``rt_slot``                2848 ps    35% of the ``rt_clk`` period
=========================  =========  ===================================================================

The stream budgets assume that the fabric and the detector clock their registers at the reference's arrival. The
top drives each partition from a register copy placed at that partition's pin edge and captures ``tap_*``
there. Flat timing across the hierarchy is the judge of the partition budget.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is used first, for flops, clock buffers and logic alike. Repair may use RVT and SLVT, and SLVT stays at or
below 25% of the cells at each level. The routed partition has 16.85% SLVT cells and the routed
top 3.53% (run clean_c; 13.57% and 2.98% in 1.1, run clean_b; 14.2% and 5.0% in 1.0, run clean_a).

Timing results
~~~~~~~~~~~~~~

Setup is read at SS and hold at FF, with extracted parasitics and the derates above.

.. list-table::
   :header-rows: 1

   * - analysis
     - layout
     - setup WNS
     - hold WNS
     - run
   * - partition sign-off
     - clean_c
     - +4.1 ps
     - +7.0 ps
     - clean_c
   * - top sign-off, partitions as timing views
     - clean_c
     - +5.2 ps
     - +9.4 ps
     - clean_c
   * - top, the flow's final report
     - clean_c
     - +5.3 ps
     - +9.9 ps
     - clean_c
   * - flat over the four partitions, both modes
     - clean_c
     - +0.9 ps
     - +7.2 ps
     - clean_c

In release 1.1 (run clean_b, layout r10) these were +20.1 and +7.6 ps, +13.4 and +10.2 ps, +6.9 and
+10.6 ps, and +6.9 and +7.7 ps. In release 1.0 (run clean_a, layouts route_part_e and route_top_h) these were +21.5 and +7.8 ps,
+22.5 and +8.7 ps, +19.5 and +8.8 ps, and +16.8 and +7.7 ps. Release 1.1 spends setup slack on fewer
cells: setup repair sizes where 1.0 buffered, and the top's repair behind the tree no longer buffers.

The flat setup margin lies at SS in functional mode, on paths from ``s_axis_tuser`` into the parser's
grid count and from ``m_axis_tready`` into the output merge, which count from the mean arrival. On route_top_c
these missed by 13.0 ps (run flat_top_a), because the top's own registers were clocked about 27 ps before
the partitions', which hold four fifths of the registers and so set the mean. The partition clock balance
now corrects that after the tree (section Clocks, run record Flat timing of the top: partition clock
balance).

Clocks
------

``core_clk`` enters on M7 at the north edge, at x = 261.20 um on the spine axis. The top's trunk runs down
the spine on M7 to the die centre and branches on M6 to the four partition clock pins. Each of these is the
lowest M4 slot of its partition's spine edge, at the inner corner beside the centre channel, so all four are
the same distance from the root. Inside a partition the tree starts at that pin. Trunk nets, from a clock
pin down to the last buffer level and into the clock gates, are routed on M5 to M7 at the top and on M5 and
M6 in a partition. Leaf nets, which reach registers and SRAMs, stay on M2 to M4. The layers are set net by
net before global routing.

The tree builder works to a skew of 40 ps with LVT clock buffers, because it took RVT buffers unless told,
which cost about 150 ps of insertion. The partition's timing view carries its own insertion, and the top's
tree balances the top's registers and soft SRAMs against it. That view gives the latest partition register
without the derates, while the port budgets count from the mean, so the tree left the partitions' registers
later than the top's. Each partition view therefore carries its mean insertion beside it, and after the tree
one buffer at a time is added ahead of the top's own branch until the partitions' mean lies no later than
the top's registers, allowing 5% for what routing takes off the top's tree. On route_top_h that took three
buffers. At the top the tree is held in place behind the
tree stage, registers and clock gates on clock nets included, so that legalization cannot move them away
from their leaf buffers. Clock nets keep the plain width and spacing. With double spacing the router moved
trunk nets to other tracks through short M4 jogs beside crowded pins.

=======================  =======  =======  =======  =============
trunk wire (um)          M5       M6       M7       run
=======================  =======  =======  =======  =============
``ce_top``               1,513.3  6,641.8  4,616.3  clean_c
``ce_part``              3,669.1  4,451.4           clean_c
=======================  =======  =======  =======  =============

Below M5 the trunk has 54.9 um at the top and 63.6 um in a partition, all of it within 0.5 um of a pin
(run clean_c). The
trunk-layer report fails on any other trunk wire below M5.

.. figure:: images/ce_top_clock_trunk.png

   Clock trunk of ``ce_top`` by layer (run clean_c), with the partition and soft SRAM outlines.

Clock budgets
~~~~~~~~~~~~~

All figures are at SS with the late derate. Insertion runs from the ``core_clk`` pin to the clock pin of every
flop and SRAM. The flat figures are from the top with its four partitions, on the layouts of run clean_f.

=========================================  ========  ======  =========================  =============
budget                                     owner     ps      as built                   run
=========================================  ========  ======  =========================  =============
pin to partition clock pin                 top       200     174.7 to 175.4             clean_f
partition clock pin to any sink            ce_part   400     311.5 to 361.7             clean_f
margin                                               40
insertion, at most                                   640     542.5, flat                clean_f
skew among one partition's sinks           ce_part   60      50.1                       clean_f
clock pin arrival, copy to copy            top       20      0.7                        clean_f
top sinks against the partitions' mean     top       +-60    not measured on its own
skew over the whole block, at most                   120     60.1, flat                 clean_f
top port registers against their mean      top       +-45    not measured on its own
=========================================  ========  ======  =========================  =============

A partition's sinks then lie within 40 ps of the partitions' common mean, and the top's sinks within 60 ps of
it, so the whole block stays inside 120 ps. The flat skew is 44.8 ps at TT and 37.9 ps at FF (run clean_f; 44.9 and 38.1 ps in 1.2, 56.6 and 45.5 ps in 1.1, 61.3 and 49.4 ps in 1.0).

Transition is at most 45 ps at every pin of the clock tree (buffers, gates and clock pins) at every corner and
mode, and the tree is built to meet it at SS. The worst is 40.1 ps at SS, flat over both levels
(run clean_f; 41.6 ps in 1.1, 43.0 ps in 1.0). After global route's timing repair each clock net whose worst pin the
global routes read over its target at SS gets the next larger clock buffer: 41 ps at the top, where
routing added up to 3.7 ps to a trunk net on M7, and 45 ps in the partition, where routing came out
below the global routes (runs/cells_b.rst, section Clock slew once routed). Data transition is at
most 60 ps, repaired once more after global route's timing repair and again on the extracted routed
nets.

Other clocks
~~~~~~~~~~~~

``rt_clk`` (122.88 MHz, 8138 ps) is asynchronous to ``core_clk``. It enters on M4 at the west edge and clocks
only the slot strobe register and the radio-timing reset synchronizer. These sit in one region at the centre
channel with the core's slot synchronizer, so the long wire from the west pins lies in the ``rt_clk`` domain.
In ``shift`` mode every clock runs at 100 MHz from its pin.

Resets and the slot strobe
--------------------------

Resets are synchronous throughout, because no ASAP7 scan flop has a reset pin. The behaviour and the minimum
length of each reset are given in the interface specification, section Resets.

- ``core_rst_n`` is sampled by ``sync_3ff`` on ``core_clk`` and fanned out through a registered tree. Each
  partition registers its ``core_rst_n`` again and extends the tree inside.
- ``s_axis_tready`` and ``m_axis_tvalid`` come from flops that clear in the first cycle where the synchronized
  reset is seen and that rise only after the deepest level of the tree has released.
- Every functional clock-gate enable is ORed with the local reset, so gated lanes and engines see reset edges.
  The 24-cycle minimum covers the synchronizer, the registered tree into the partitions, one cycle for a
  gate to open and one gated edge.
- ``rt_rst_n`` is sampled by ``sync_3ff`` on ``rt_clk`` and clears only the strobe register.

The strobe on ``rt_slot`` is widened to a level one ``rt_clk`` cycle long (about nine core cycles), crosses
through ``sync_3ff`` and is acted on at its rising edge in the core. During a core reset and for three cycles
after it the edge register loads the synchronizer output, so neither reset alone makes a slot event.

The crossings are the slot level and the two resets. Each has a ``set_max_delay`` of one core period with
``set_false_path -hold``. The synchronizers' first stages are not scanned.

Clock gating
------------

Register clock gates are ICG cells instantiated only through ``clock_gate``, with the test enable tied to
``scan_en | test_mode``. The lanes and engines are gated by activity and the write data registers by their
write enables.

From release 1.2 each SRAM wrapper also clocks its macro through an ICG of its own, whose enable is the
macro's request, a read or a write with ``scan_en`` low, and whose test enable is tied low. Both macro views
charge 1.345 pJ on every clock edge whether chip enable is high or not, so an ungated macro costs about
3 mW at 1105.92 MHz. The workload requests a grid macro in 12.5% of the cycles at full rate, a state or
prior macro in 11.1% and a soft macro in 18.8% (run record SRAM enable counts), which put the saving at
about 156 mW for the block. The requests come from registers, so the gates' clock-gating checks keep over
200 ps after the tree (run g1). The gates are checked by ``make gating-test`` (Project checks, section
SRAM clock gates).

Scan
----

The design uses full scan with SDFH flops, which have QN only, so the chains invert. Flops are swapped after the
floorplan and stitched by placement location after the first global placement. There are eight chains in
each partition and eight in the top, the last of them for the three ``rt_clk`` flops. At the top the chains
are stitched again after the clock tree with the flops of one clock leaf together, which saves hold cells on
the shift paths. No chain ends on a synchronizer flop. The mapping of chains to ``scan_in`` and ``scan_out``
is given in the interface specification, section Top ports, and the chain lengths in the integration notes,
section Scan and test. All 40 chains shift through the routed netlists of both levels (run scan_top_a).

Floorplan
---------

The die is landscape at 1.3:1. The four partitions stand 2x2 around a north-south spine that holds the top's
logic and its four SRAMs. The copies are mirrored so that every partition's pin edge faces the spine and its
clock pin sits at the die centre.

=========  ========  ===========
instance   quadrant  orientation
=========  ========  ===========
u_part0    NW        R0
u_part1    NE        MY
u_part2    SW        MX
u_part3    SE        R180
=========  ========  ===========

.. figure:: images/ce_top_routed.png

   The routed top (run clean_c) with the partitions' outlines and the spine between them.

Die size
~~~~~~~~

Channels between partitions, and between a partition and the die edge, are at most 12 um. The floorplan takes 5.4 um at
the die edge and 10.8 um for the centre channel, which carries the east and west pins to the spine. Both are
whole numbers of row pairs. For a partition of width W and height H:

- Height: 5.4 + H + 10.8 + H + 5.4.
- Width: 1.3 times the height, and at least 5.4 + W + 70 + W + 5.4, so that the spine is at least 70 um wide.

The core inside a 1.08 um margin is then rounded up to whole row pairs and sites. With the partition of
214.11 x 190.08 um (see Partition core) this gives:

- a die of 522.342 x 401.760 um, 1.30:1;
- a spine of 522.342 - 2 x 214.11 - 2 x 5.4 = 83.3 um;
- a die area of 209,856 um^2, which meets the locked goal of at most 209,900 um^2 (run clean_a).

The floorplan check in CI holds the aspect, the channel widths, the quadrant and orientation of each copy,
the clock pins at the centre line and the soft SRAMs inside the spine.

About 1,400 signals cross the die's east-west centre line inside the spine: the ``wr_*`` ports of the two
south partitions (2 x 389), their ``bc_*`` ports (2 x 187) and the ``tap_*`` ports of the two north
partitions (2 x 131). The vertical layers M3, M5 and M7 give about 5,350 tracks across 83.3 um, so these
signals take about 26% of them before power straps and local wiring. The top's own cells come to 14,472 um^2
at the routed layout (run signoff_top_a) and its SRAMs to 2,809 um^2, about half of the spine's
83.3 x 399.6 um. The top places at a density of 0.60, because at 0.70 the north end of the spine ended near
97% full after repair.

The four soft SRAMs stand in the spine in two bank pairs, the lower pair 15 um north of the centre line.
Each pair is an MY and an R0 macro whose pin edges face an 8 um channel for the broadcast's read logic.
Placement regions hold the registers that carry the south partitions' writes across the die in a band just
north of the centre, the north partitions' prior copies in the channels beside the soft SRAMs, and the slot
crossing at the centre channel. The macros keep a placement halo of 2 um, since the platform's 10 um would
take 20 um of the spine beside the partitions.

Partition interior
~~~~~~~~~~~~~~~~~~

In the NW orientation (R0):

- The eight grid SRAMs stand in a row along the north edge from the west (outer) corner, as four antenna
  pairs. Each pair is one MY and one R0 macro whose pin edges face an 8 um channel that holds the return
  registers of that antenna. At ``LANES`` = 2 lane a takes its words from the pairs of antennas a and a+2.
  The row is 8 x 16.72 + 4 x 8 + 3 x 2 = 171.8 um wide, with 2 um between pairs, in a core 211.95 um wide.
- The three prior SRAMs and then the three state SRAMs form a row along the south edge (the centre channel)
  from the west corner, pins east and 8 um apart, so that the state SRAMs lie nearer the engines. The row is
  3 x 8.36 + 3 x 16.72 + 5 x 8 = 115.2 um wide.
- The lanes fill the band between the two rows. The engines and ``tap_out`` sit toward the spine edge.

Both SRAM rows sit on the 48 nm M4 track pitch, which puts the SRAM pins on track.

.. figure:: images/ce_part_routed.png

   The routed partition in the R0 orientation (run clean_c), with the grid SRAMs along the north edge,
   the prior and state SRAMs along the south edge and the signal pins on the east edge.

Pins
~~~~

Pins are placed at two-track pitch: 96 nm on M4 and M5, 128 nm on M6 and M7. Top pins take the free slots
nearest the spine axis (north and south) or the centre line (east and west), in name order. The spans below
are as laid out in run route_top_c.

=========================  =====  ===========  ===================================  ================
edge                       pins   layers       as laid out (um)                     room
=========================  =====  ===========  ===================================  ================
top, north                 1031   M5, M7       x = 232.9 to 289.4, 56.5 wide        spine, 83.3
top, south                 131    M5, M7       x = 257.6 to 264.8, 7.2 wide         spine, 83.3
top, east                  82     M4, M6       y = 198.6 to 203.2, 4.6 wide         centre channel
top, west                  3      M4, M6       y = 200.8 to 200.9                   centre channel
partition, spine edge      727    M4           spread over the edge                 187.92
=========================  =====  ===========  ===================================  ================

The north count is ``s_axis_tdata`` (1024), ``s_axis_tuser`` (3), ``s_axis_tvalid``, ``s_axis_tready``,
``core_clk`` and ``core_rst_n``. ``core_clk`` is on M7 at x = 261.20 um. The centre channel runs from
y = 195.5 to 206.3 um, so the east and west pins sit inside it.

The partition count comes from the port list in the interface specification: ``wr_*`` 389, ``bc_*`` 187,
``tap_*`` 131, scan 18, clock and reset 2. They are placed from the south end of the spine edge in the groups
clock, reset, test mode, scan, prior writes, taps, broadcast and grid writes, with the spare slots shared
evenly between the groups, and use about 37% of the roughly 1,960 slots of the edge. Partition signal pins are
on M4 alone, because M4 and M6 tracks cannot both stay on grid in the mirrored copies. The partition height is
a whole number of row pairs, so mirrored copies keep their rails. The macro placer puts each copy onto the
top's tracks, and the floorplan check fails on any partition pin that is off the top's M4 tracks.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. Clock trunks use M5 to M7 (M5 and M6 inside a
partition) and clock leaves use M2 to M4. M8 and M9 carry power only. Both levels route with no router
violation (runs route_part_e and route_top_e).

Power grid
----------

Static IR drop is limited to 3% per rail from the bumps to the cells. The two levels' drops add, so the limit
is split as 0.5% inside a partition (from its M6 pins down to the rails) and 2.5% at the top (from the bumps
to the partition pins and to the top's own cells). The partition's share is small because its M6 pins are
fed from the top's M7 straps all over its area, so its current travels only a short way down the stack.

The analysis takes 3 mW per 256x64 and 2 mW per 256x32 at full rate, with the logic's power from the
workload run on the routed netlist. With the SRAM clock gates of release 1.2 a partition draws 77.2 mW,
about 1.9 W/mm^2 over its area, and the whole block 341.7 mW, of which the four partitions take 308.8 mW
(run clean_c; in 1.1, 115.1 mW and 502.9 mW, run clean_b; in 1.0, 117.1 mW and 512.1 mW, run clean_a).

Partition grid
~~~~~~~~~~~~~~

=====  ==================================================  ===========================================
layer  straps                                              connects to
=====  ==================================================  ===========================================
M1     rails on the row edges
M2     rails over the M1 rails                             M1
M5     VSS and VDD pair every 5.4 um, 0.12 um wide,        M2, and the SRAMs' M4 supply bars
       0.072 um apart
M6     0.288 um every 5.4 um, 35 of each net               M5; the partition's supply pins
=====  ==================================================  ===========================================

The rails of a channel between two SRAMs stop at the SRAM halos, and the regular pitch can leave a channel
end 4 to 5 um of rail from the nearest via stack. The SRAM clock pins, and so the largest clock leaf
buffers, sit at those ends. The grid script therefore adds an M5 strap pair 0.5 um inside the halo at each
end of every channel between two SRAMs, unless a regular pair already lies there, and a pair over any SRAM
that fewer than two straps of either net cross. That adds 18 pairs (run ir_part_a, run record Partition IR
drop).

Top grid
~~~~~~~~

The spine and the channels have the partition's rails and M5 and M6 straps. Above them:

=====  ==================================================  ===========================================
layer  straps                                              connects to
=====  ==================================================  ===========================================
M7     over each partition, 0.544 um straps in VDD/VSS     the partitions' M6 supply pins, 1,365
       pairs every 5.4 um, VDD 0.4 um west and VSS 0.4 um  crossings a net and partition
       east of each point, one pair astride the
       partition's centre line
M7     over the spine and the channels, 0.544 um every     M6 of the spine and the channels
       10.8 um for each net
M8     2 um, alternating between the nets every 6.25 um,   M7
       and a 0.8 um VDD strap by the bottom edge
M9     three 2 um straps of each net under each bump       M8; the block's supply pins
       column, 6.4 um apart
=====  ==================================================  ===========================================

The partitions draw about nine tenths of the power through M7. Over the partitions the top routes no
signal on M7 (0 um in runs clean_c and clean_e), so the straps there stand at half the spine's pitch and
no partition pin runs more than 2.7 um from a strap of its net. Over the spine, where the top's M7
carries about 122,000 um of signal wire, M7 keeps 1.2's pitch; a grid at 5.4 um there did not route
(trial m7_dense). The pair astride each partition's centre line serves sign-off's ir check, which joins
a partition's current to the midpoints of its pins (section IR drop results). The M8 straps are at the
layer's maximum width and close enough that no M7 strap runs more than about 6 um to one of its net.
Beside the bottom edge the partitions cut the spine's M7 straps off from M8; the grid generator adds a
VSS M8 strap there of its own, and the 0.8 um VDD strap leaves it room. The grid generator would not
place a second M9 strap of a net 3.2 or 4 um from the first, so the three straps under a pad stand
6.4 um apart.

Bumps
~~~~~

The analysis assumes a flip-chip bump array with 16 um pads on a 50 um pitch for each net. VSS bumps sit at
(24.2 + 50i, 24.2 + 50j) um and VDD bumps at (49.2 + 50i, 49.2 + 50j) um, centred on the M9 strap columns of
their net. Only the pads that lie wholly on the die are fed: 80 for VSS and 70 for VDD. The feed points
for the IR analysis lie on each of the three M9 straps under a pad, at the pad's centre and 7 um either side,
which makes 720 for VSS and 630 for VDD. ``scripts/bump_sources.py`` writes them into the top's power table.

IR drop results
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``ce_part``, sign-off
     - 0.5%
     - 0.42%
     - 0.34%
     - clean_e
   * - ``ce_top``, sign-off
     - 2.5%
     - 1.87% at ``u_part0``
     - 1.91% at ``u_part3``
     - clean_e
   * - ``ce_top``, partition current spread over its pins (project check)
     - 2.5%
     - 1.08%
     - 0.76%
     - clean_e
   * - sum of both levels, from the two sign-off runs
     - 3%
     - 2.29%
     - 2.26%
     - clean_e

Sign-off's ir check models each hardened partition as its whole current joined to the midpoint of each of
its M6 pin rectangles, on the partition's centre line, whereas in the partition every cell draws from the
rails under it and the current enters the pins at every crossing with the top's M7. Until release 1.2 the
nearest M7 straps of each net crossed the pins 2.4 to 3.0 um from that line, and the run along the
0.288 um pins gave the check 2.79% on VDD and 2.70% on VSS (run clean_d). From release 1.3 a pair of
straps stands astride each partition's centre line, 0.4 um from it, and straps of each net every
5.4 um share the rest (trials grid_a to grid_d, run record Top IR drop), and the check reads 1.87% and
1.91%. ``scripts/ir_spread.py`` stays as a project check of the same grid with the partition's current
spread along its pins, cut into 5.4 um pieces. All of these drops rest on the assumed SRAM power, so
they are estimates.

Verification
------------

The specification and the bit-exact model come first. The model writes stimulus and expected output to
tests/cases/, and the self-checking testbench drives ``ce_top`` and compares every output beat with the
model. The partition has no system bench of its own. It is tested where it stands, inside the top, by the
system testbench, and by the unit tests of the Kalman engine and of the partition.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - stimulus and check
   * - ``+test=workload``
     - Sustained tiles with input offered every cycle and ``m_axis_tready`` high. Prints
       ``FIGURE tile_cycles N``, which must be within the limit in Throughput, and gives the activity for
       power analysis.
   * - ``+test=backtoback``
     - Soft and prior beats back to back every cycle, with the kinds interleaved in several orders within a
       tile. The first tile ends with its soft beats, so its first soft read comes three cycles after the
       last soft write, the least that the schedule allows. Prior beats must be taken at the rate that the
       broadcast's prior reads leave free.
   * - ``+test=backpressure``
     - ``m_axis_tready`` held low and toggled, so that tiles start late against the smoother's reads.
   * - ``+test=config_strobe``
     - Configuration changes with strobes at several points of a tile's load, lane phase and smoother, and
       marked tiles waiting for their slot event.
   * - ``+test=numeric``
     - Seven tiles: a 40 dB static channel, RBs with all-zero soft symbols (N = 0), sigma^2 = 0, full-scale
       taps with N up to 2^20, sigma^2 = 0 with q = 0, P_f near underflow, and a = 0 with P0 = 0.
   * - ``+test=core_reset``
     - ``core_rst_n`` alone in mid-traffic, at the minimum length.
   * - ``+test=rt_reset``
     - ``rt_rst_n`` alone in mid-traffic, at the minimum length.
   * - ``+test=both_resets``
     - Both resets together at the minimum lengths, from a random start state.
   * - ``+test=slot_reset``
     - Each reset alone with the slot level in each cycle of its transfer. No slot event is added or lost
       beyond the rules of the interface specification.
   * - ``+test=first_after_reset``
     - A beat offered in the first cycle after each reset ends.
   * - ``+test=random``
     - Random beat order within the rules, random back-pressure and late tile starts.

Unit tests:

- tests/unit/kalman_engine checks the engine against the model's forward and smoother steps, and that a tap
  steps every 16 cycles.
- tests/unit/ce_part drives one partition at its ``wr_*`` and ``bc_*`` ports and compares its ``tap_*``
  beats with the model. It also checks every register clock gate in reset and in test mode.
- tests/unit/ce_top checks that the tile sequencer never shows a loading bank as empty.

Assertions:

- Every SRAM wrapper asserts that it never sees a read and a write in one cycle.
- The top asserts that ``s_axis_tready`` and ``m_axis_tvalid`` are low while any level of the reset tree is
  asserted.

Sign-off's bench check runs all eleven runs above on the RTL. The implementation runs
are named in runs/runs.csv and cited with each figure in this plan. The floorplan check in CI holds pin edges
and layers, channel widths and macro placement.

RTL freeze
----------

The RTL is frozen at commit cce260f, the last change to rtl/, which put each SRAM's clock behind a clock gate
opened by its requests. The reason was the power report of run clean_b: 70% of the block's 502.9 mW was in
the 60 SRAMs, and both SRAM views charge their clock-pin energy on every clock edge, enabled or not, so an
idle SRAM cost about 3 mW. The function did not change, and the model, the cases and the locked testbench
stayed as they were. Releases 1.0 and 1.1 were built from the earlier freeze at commit 792ff80, which gave
``m_axis_tlast`` its reset. Both levels were taken from that RTL to GDS and through a full sign-off run (runs
signoff_part_c and signoff_top_a), and none of its reports called for a further RTL change. Coverage reached 100% of lines and
branches at both levels in those runs. Coverage and mutants run in CI with the testbench.

From the freeze on, a change to rtl/ needs a reason from a sign-off or flow report, a review finding or a
failing test, and its commit message gives that reason. The layout flows, constraints and sign-off
configuration may still change. A change that is asked for as an ECO leaves the frozen RTL and scripts as
they are and goes in as a script on the routed database, with any RTL change as a patch in eco/.

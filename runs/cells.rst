Cells by class
==============

The block was planned at about 280,000 cells as placed. At the floorplan the partition netlist
holds 60,338 cells and the top 34,388, so the block with four partitions holds 275,740 and the
estimate holds for synthesis. Placement then adds 69% in the partition and 144% at the top. The
routed block holds 541,322 cells besides its taps, fillers and decaps, almost twice the estimate.

The counts below are from ``scripts/cell_classes.py``, which sorts the components of a DEF by
instance name and master. The flow names the cells it inserts by kind (``rebuffer``,
``load_slew``, ``hold``, ``clkbuf``, ``input``), and synthesis names its own cells by hierarchy,
register or number. Given the partition's DEF and the top's, the script adds a column for the
block with each partition counted by its own cells. It fails on a DEF it cannot read and on any
cell that fits no class.

Release 1.1 against 1.0
-----------------------

The 1.0 columns are the layouts of run clean_a, built again from commit dfaf71e (run power_a);
the 1.1 columns are run r10, the layout that ``make layout`` builds at this release and that the
release run clean_b repeats (runs/cells_b.rst has the trials that led to it). Placed is the
layout of detailed placement; the block counts each partition copy with its own cells. Other
flops, clock gates and tie cells are as in 1.0 (3, 660 and 596 in the block).

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 partition placed / routed
     - 1.1 partition placed / routed
     - 1.0 top placed / routed
     - 1.1 top placed / routed
     - 1.0 block placed / routed
     - 1.1 block placed / routed
   * - functional logic
     - 43,169 / 43,169
     - 44,004 / 44,004
     - 17,139 / 16,861
     - 17,847 / 17,770
     - 189,815 / 189,537
     - 193,863 / 193,786
   * - scan flops
     - 15,598 / 15,598
     - 15,598 / 15,598
     - 16,266 / 16,266
     - 16,266 / 16,266
     - 78,658 / 78,658
     - 78,658 / 78,658
   * - clock tree buffers and inverters
     - 0 / 931
     - 0 / 883
     - 0 / 1,146
     - 0 / 937
     - 0 / 4,870
     - 0 / 4,469
   * - port buffers (with scan ports)
     - 566 / 566
     - 725 / 725
     - 1,199 / 1,199
     - 1,244 / 1,244
     - 3,463 / 3,463
     - 4,144 / 4,144
   * - placement and setup buffers
     - 40,408 / 40,408
     - 0 / 0
     - 40,183 / 66,717
     - 0 / 0
     - 201,815 / 228,349
     - 0 / 0
   * - slew, load and fanout repair
     - 2,122 / 2,890
     - 18,648 / 19,462
     - 7,675 / 6,394
     - 23,395 / 28,732
     - 16,163 / 17,954
     - 97,987 / 106,580
   * - logic rebuilt by setup repair
     - 0 / 0
     - 0 / 0
     - 1,225 / 1,465
     - 212 / 372
     - 1,225 / 1,465
     - 212 / 372
   * - hold cells
     - 0 / 6,930
     - 0 / 4,041
     - 9 / 10,359
     - 2 / 11,471
     - 9 / 38,079
     - 2 / 27,635
   * - **netlist cells**
     - **102,155 / 110,784**
     - **79,267 / 85,005**
     - **83,787 / 120,498**
     - **59,057 / 76,883**
     - **492,407 / 563,634**
     - **376,125 / 416,903**

The block as placed falls from 492,407 to 376,125 cells (-23.6%, against the target of at most
418,500), and as routed from 563,634 to 416,903 (-26.0%). By cause:

- Placement buffers (201,815 in the block as placed): global placement's first repair, at an
  overflow of about 0.35, kept every buffer it added. None of it is kept now
  (``GPL_KEEP_OVERFLOW = 0``); the resize stage buffers the spread placement for the limits, and
  setup repair follows, sizing first (trial pN). The slew class grows by 81,824 in the block, and
  the two classes together fall by 120,000. The full adders' outputs were confirmed as a cause
  (12,873 buffers in 1.0), but the adders of simpler cells without FAx1 were slower and needed
  more setup buffers (trials pF, pO), so synthesis still maps them to FAx1.
- Register outputs: the drive that synthesis chose was tried (flops with two loads or more at x2,
  trials pI and pQ) and moved the count by about 1,000 at a cost of setup; the buffers on
  register outputs were the early repair's and went with it. The x4 scan flops, to which setup
  repair had moved 10,897 flops, are kept out of repair for power.
- Hold cells on shift paths: the partition's chains are stitched again by clock leaf behind a
  firm tree (trials pT, pU), and the partition's hold cells fall from 6,930 to 4,041. The top's
  rise from 10,359 to 11,471: its repair behind the tree no longer buffers (trial tC), and its
  hold repair takes more cells on the new placement.
- Hold cells behind the partition's input ports (2,166 a partition in 1.0) were not taken on in
  this release, and were not counted again: the partition's minimum input budget still counts
  from 0 ps, and no budget derived from the top's launch at FF was written.
- The top's 2,271 barred cells are gone: the dont-use list is set ahead of the floorplan stage's
  setup repair, and the placed and routed checks fail on any barred master.

Counts on route_part_e and route_top_c
--------------------------------------

Floorplan is the stage after taps and grid, placed is the layout of detailed placement, routed
is the final layout with fill.

.. list-table::
   :header-rows: 1

   * - class
     - partition floorplan
     - partition placed
     - partition routed
     - top floorplan
     - top placed
     - top routed
     - block placed
     - block routed
   * - functional logic
     - 44,440
     - 43,169
     - 43,169
     - 18,023
     - 18,015
     - 17,572
     - 190,691
     - 190,248
   * - scan flops
     - 15,598
     - 15,598
     - 15,598
     - 16,266
     - 16,266
     - 16,266
     - 78,658
     - 78,658
   * - synchronizer first stages
     - 0
     - 0
     - 0
     - 3
     - 3
     - 3
     - 3
     - 3
   * - clock gates
     - 144
     - 144
     - 144
     - 84
     - 84
     - 84
     - 660
     - 660
   * - tie cells
     - 156
     - 148
     - 148
     - 12
     - 4
     - 4
     - 596
     - 596
   * - clock tree buffers
     - 0
     - 0
     - 931
     - 0
     - 0
     - 1,068
     - 0
     - 4,792
   * - port buffers (with scan ports)
     - 0
     - 566
     - 566
     - 0
     - 1,199
     - 1,199
     - 3,463
     - 3,463
   * - placement and setup buffers
     - 0
     - 40,408
     - 40,408
     - 0
     - 40,630
     - 46,441
     - 202,262
     - 208,073
   * - slew, load and fanout repair
     - 0
     - 2,122
     - 2,890
     - 0
     - 7,545
     - 6,314
     - 16,033
     - 17,874
   * - logic rebuilt by setup repair
     - 0
     - 0
     - 0
     - 0
     - 0
     - 533
     - 0
     - 533
   * - hold cells
     - 0
     - 0
     - 6,930
     - 0
     - 0
     - 8,702
     - 0
     - 36,422
   * - **netlist cells**
     - **60,338**
     - **102,155**
     - **110,784**
     - **34,388**
     - **83,746**
     - **98,186**
     - **492,366**
     - **541,322**
   * - SRAMs
     - 14
     - 14
     - 14
     - 4
     - 4
     - 4
     - 60
     - 60
   * - taps
     - 6,106
     - 6,106
     - 6,106
     - 12,232
     - 12,232
     - 12,232
     - 36,656
     - 36,656
   * - fillers
     - 0
     - 0
     - 48,868
     - 0
     - 0
     - 54,281
     - 0
     - 249,753
   * - decaps
     - 0
     - 0
     - 64,900
     - 0
     - 0
     - 95,952
     - 0
     - 355,552

In cell area the placement and setup buffers are 2,797 um2 of the partition's 14,724 um2 of
netlist cells at the routed layout, and the hold cells 561 um2. Decaps fill 13,741 um2, most of
the room that the 62% utilization target leaves.

Placement and setup buffers
---------------------------

This is the largest class at both levels. In the partition every one of them comes from the
first repair pass of timing-driven global placement, which adds 28% to the cell area, and no
later step adds more. That global placement was run again from route_part_e's database with one
change at a time:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement buffers
     - slew repair behind it
     - setup WNS after global placement
   * - route_part_e
     - none
     - 40,408
     - 2,001
     - -20.6 ps
   * - cells_gp_a
     - repair during placement kept out (``GPL_KEEP_OVERFLOW = 0``)
     - 0
     - 17,962
     - -240.5 ps
   * - cells_gp_b
     - ``SLEW_MARGIN = 0``
     - 40,408
     - 2,001
     - -20.6 ps
   * - cells_gp_c
     - data transition limit 120 ps instead of 60 ps, as a diagnosis only
     - 15,687
     - 223
     - +22.4 ps

Without the placer's repair the slew repair needs about 18,000 buffers and the design is 240 ps
short before the tree, so the rest of the class buys timing. The slew margin does not act on
this step. With the limit at 120 ps the two steps add 26,499 fewer cells, so 62% of the
buffers are there for the 60 ps limit at SS under the 6% aging derate. That limit is the
specification's, so this part of the class comes from the design's limits and not from a
setting.

Together with the slew repair, the buffers sit mostly on three kinds of nets in the partition:

- Full-adder outputs take 12,873. The kit has only a x1 full adder, and 7,131 of the 10,218
  adder output nets carry buffers, 4,637 of them with a single load. A synthesis trial without
  the x1 adder would tell how much of the class it accounts for.
- Register outputs take 10,602, on 5,555 of the 15,598 registers. The scan chain adds a load
  to each register, but only 192 registers have a buffer that serves the chain alone.
- Inverter outputs take 10,543, and ``scan_en`` another 2,134 (below).

At the top the same pass adds 47.5% to the cell area. Register outputs carry 20,247 of the top's
buffers, on the register copies that drive the spine and the broadcast. Setup repair behind the
tree adds 5,811 more. The top sets ``CTS_FIRM_TREE = 1``, which holds every register in place,
and trial cells_part_d below shows that the repair then buffers where it would have moved a
cell.

High-fanout net
---------------

``scan_en`` reaches 15,356 SE pins in the partition through 2,852 buffers (2,134 from placement
and 718 from slew repair), up to 49 levels deep. At the top it reaches 16,268 SE pins and the
four partitions through 2,864. Full scan and the 60 ps limit set its size, and its depth counts
only in shift mode at 100 MHz.

Hold cells
----------

Each chain of hold cells is followed to the pin where it ends:

.. list-table::
   :header-rows: 1

   * - end of the chain
     - partition (route_part_e)
     - top (route_top_c)
   * - scan input (SI) of a register
     - 4,128
     - 597
   * - data input of a register
     - 2,440
     - 7,436
   * - SRAM input
     - 96
     - 417
   * - other logic
     - 266
     - 252

In the partition 4,128 hold cells (60%) lie on shift paths. The chains are stitched by location
after the first global placement, and the partition leaves ``SCAN_REORDER`` unset, so the
chains are not stitched again by clock leaf once the tree exists, as they are at the top.
Neighbouring registers then often hang on different leaves (skew 27.4 ps at FF and 45.8 ps at
SS). The tree hook frees ``scan_en`` for repair, so these paths get hold cells at the functional
hold target. This class comes from a setting, and the trials below remove most of it.

Of the 2,440 at data inputs, 2,166 stand behind the partition's input ports. The port budget
sets ``set_input_delay -min 0`` from the mean clock arrival, and many capturing registers sit
behind clock gates whose branches arrive later than the reference register. On
``wr_grid_data[86]`` at FF the reference clock arrives at 175.2 ps and the clock of
``wr_grid_data_q[86]``, behind the grid data gate, at 234.7 ps::

     0.0  175.2 v input external delay
    13.1  190.3 v hold87797/Y (BUFx2_ASAP7_75t_R)
    11.9  202.2 v hold87798/Y (BUFx2_ASAP7_75t_R)
     1.6  234.7 ^ wr_grid_data_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

At the top 6,552 hold cells (75%) stand behind ``s_axis_tdata``, 6.4 for each bit of the
stream, from the same minimum delay of 0 at the fabric port. Both come from the boundary
budgets rather than from the logic. Hold across the partition boundary must be met on one side
or the other, and flat timing is the judge, so moving these cells is a change of budget and was
not tried. At the fabric port only a minimum delay stated for the fabric's own launch register
could shorten these chains, and no such figure exists.

The SRAMs have a typical view only, with an early derate of 0.90, and their inputs take 96 hold
cells in the partition and 417 at the top.

Other classes
-------------

- Clock tree, 931 buffers in the partition for 15,612 sinks and 1,068 at the top. These follow
  from the design.
- Tie cells, 148 in the partition. Each is named after a register bit that synthesis found
  constant, such as the upper bits of ``tap_data``.
- Port buffers, 549 in the partition and 1,182 at the top, with 17 scan port buffers at each
  level. The flow buffers every port. That is a stock setting (``DONT_BUFFER_PORTS``), and
  was not tried because the class is small.
- Taps and row-end cells, 6,106 and 12,232, from the tap pitch of 25 um on alternate rows.
  Fillers and decaps take whatever room the cells leave.

The top's setup repair after legalization (``flow/ce_top/place_repair.tcl``) runs in the
detailed placement stage, where the flow applies no dont-use list, and it sizes 26,244 cells
down. route_top_c holds 22,643 cells of kinds that ``DONT_USE_CELLS`` excludes at placement and
19,358 once routed, among them 13,309 HB1xp67 buffers and 5,393 INVxp33 and INVxp67 inverters.
Only 2,515 of these appear in global placement (run cells_gp_top), for a reason not yet
found. The
count of cells does not change, but the list does not hold. A ``set_dont_use`` at the start of
that script would restore it, and the top would have to be placed and routed again.

Trial: chains stitched again by clock leaf in the partition
-----------------------------------------------------------

Each trial runs the partition's flow from the committed netlist, from the same placement as
route_part_e (component for component), with the changes passed to make.
``SCAN_CLOCK_CHAINS = core_clk:8`` is needed for the reorder to count the partition's chains,
and stitches them exactly as ``SCAN_CHAINS = 8`` does. Slack is the routed check at SS (setup)
and FF (hold), utilization is the project's utilization check, and slew is the worst pin against
its limit at SS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - netlist cells
     - hold cells
     - placement and setup buffers
     - cell area (um2)
     - utilization
     - setup, hold (ps)
     - worst slew
   * - route_part_e
     - none
     - 110,784
     - 6,930
     - 40,408
     - 14,724
     - 59.5%
     - +16.2, +7.7
     - 43.0 ps of 45 (clock)
   * - cells_part_a
     - ``SCAN_REORDER = 1``, reorder before the repair behind the tree
     - 109,809
     - 3,503
     - 36,887 (and 9,570 rebuilt)
     - 15,766
     - 62.1%, fails
     - +17.0, +7.7
     - 43.5 ps of 45 (clock)
   * - cells_part_b
     - reorder between setup repair and hold repair
     - 109,012
     - 3,740
     - 40,687
     - 14,587
     - 59.1%
     - +17.6, +8.2
     - 58.5 ps of 45 (clock), fails
   * - cells_part_c
     - as cells_part_b, with ``CTS_FIRM_TREE = 1``
     - 123,159
     - 3,407
     - 56,622
     - 15,116
     - 60.4%
     - +16.0, +6.6
     - 42.8 ps of 45 (clock)
   * - cells_part_d
     - as cells_part_a, with ``CTS_FIRM_TREE = 1`` (the top's arrangement)
     - 116,339
     - 3,393
     - 51,194
     - 14,874
     - 59.8%
     - +8.6, +8.0
     - 42.5 ps of 45 (clock)

Placed setup is +22.0 ps in every run, since the reorder follows placement, and no run has a
router violation. The reorder does what it is for in every arrangement. Hold cells on shift
paths fall from 4,128 to between 457 and 537, and hold cells in all from 6,930 to about 3,500.

The setup repair behind the tree does not hold still, though. With the scan order changed it
took another path in each run:

- In cells_part_a it kept a first sizing step that route_part_e had taken back and then rebuilt
  logic, for 7% more cell area, and utilization reached 62.1% against the 62% target.
- In cells_part_b the setup repair ran exactly as in route_part_e, but five registers of one
  leaf of the grid data gate, about 21 um from their leaf buffer as in route_part_e, reached
  58.5 ps of clock slew once routed, and two adder outputs in ``u_a_h_q`` reached 61.9 ps
  against 60 ps.
- With the firm tree (cells_part_c and cells_part_d) the repair cannot move registers, and it
  adds 16,214 and 10,786 buffers net instead.

The swing of the repair is larger than the 3,500 cells that the reorder saves. No arrangement
lowered the count and passed every check, so no change to the partition's settings is proposed
from these trials. The five far registers on one leaf of the grid data gate are a risk in
route_part_e as well, where they pass.

Not checked
-----------

The trials ran the routed check, the placed check, the utilization check and the slew,
capacitance and fanout limits at SS. Sign-off, flat timing and the scan shift simulation were
not run on them. The top was not run again. The diagnosis with a 120 ps limit only counts
cells. It is no proposal to change the limit.

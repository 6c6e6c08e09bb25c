Sodalite-CE integration notes
=============================

Sodalite-CE is delivered as one hardened block, ``ce_top``, which contains four copies of the hardened
partition ``ce_part``. The chip carries one block per carrier. The block takes the 1024-bit input stream from
the fabric at its north edge and drives the 128-bit output stream toward the detector from its south edge.
The ports and the protocol are given in the interface specification, and the budgets behind the numbers
below are derived in the plan. These notes list what the block assumes of the chip around it and what is
handed over.

These notes describe release 1.4. The figures come from ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit 76ceffd (run clean_f), unless another run is named. Both levels give SIGNOFF PASS
at the release bars, so the block is signed off (section What is open). The layouts of release 1.4 are those
of 1.3 (run clean_e gave the same files), so figures from clean_e hold for them.

Release 1.4 changes no port, pin, budget, outline, layout or view kind against 1.3. Its hand-off SDC counts
the port budgets from the register nearest the routed mean clock arrival (section Clocks). Release 1.3 gave
the top its supply grid over the partitions (section Power and bumps), with the partition's layout and views
of 1.2. The block draws
341.7 mW at full rate on the locked workload, a partition 77.2 mW. It holds 86,857 cells a partition and
75,414 in the top, routed. The partition's input budgets are unchanged: the minimum input delay of its
ports still counts from 0 ps.

Release 1.2 clocked each SRAM through a clock gate of its own that only its reads and writes open
(section Scan and test), and took the block from 502.9 mW to 341.7 mW.

Throughput
----------

The block is built with two estimation lanes a partition (``LANES`` = 2, chosen in the plan, section Sizing
parameter LANES). With input offered in every cycle and ``m_axis_tready`` high, a tile of 3 RB by 14 symbols
comes out every 2010 cycles (run clean_a), which is 1.82 us at 1105.92 MHz. The limit in the
interface specification is 2117 cycles.

- A 100 MHz carrier at 30 kHz spacing is 273 RB, or 91 tiles, so one pass over the carrier takes
  91 x 2010 = 182,910 cycles (165 us), a third of a 0.5 ms slot.
- The input stream is busy for 631 cycles of a tile and the output stream for 672, about a third each, so
  neither stream limits the rate.
- Back-pressure on ``m_axis_tready`` delays the start of later tiles and never stalls a tile in flight.

Clocks
------

``core_clk`` enters on M7 at the north edge, at x = 261.20 um on the spine axis of the 522.342 x 401.760 um
die. From there a trunk on M7 runs down the spine and branches on M6 to the four partition clock pins at the
die centre. The trunk-layer report and the pictures below show it.

The stream port budgets (360 ps on ``s_axis_*``, 405 ps on ``m_axis_*``) count from a reference register
of the top, ``u_in_parser.prior_next[0]``, which the hand-off SDC of each mode names as ``-reference_pin``. Its
clock arrives within 0.1 ps of the mean arrival over the top's own registers at every corner, taken midway
between early and late with the partitions timed by their views, as sign-off times the top. The chip's tree
must deliver ``core_clk`` to the fabric's and the detector's port registers that much later than to this
block's ``core_clk`` pin. A chip tree that misses this takes the difference out of the stream budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - reference arrival
     - flat mean, partitions included
     - latest arrival, late derate
     - skew
   * - SS, 0.63 V, 100 C
     - 469.6 ps
     - 459.1 ps
     - 542.5 ps
     - 60.1 ps
   * - TT, 0.70 V, 25 C
     - 354.4 ps
     - 345.9 ps
     - 409.8 ps
     - 44.8 ps
   * - FF, 0.77 V, 0 C
     - 288.9 ps
     - 281.9 ps
     - 334.3 ps
     - 37.9 ps

The reference arrivals and flat means come from run clocks_top_e, and the latest arrivals and skews from the
clock check of run clean_f, flat over the routed top and its four partitions, both on the layouts of
clean_f. The partitions' registers are clocked about 10 ps before the top's on average, because the top's
tree is balanced so that they are no later. Sign-off takes the register nearest the mean afresh at each
corner from its own extraction. With the hand-off SPEF its choices lie 0.1 to 2.3 ps from the mean at their
own corners (run record Hand-off SDC reference register). Within the flat figures, the top's own tree
reaches the partition clock pins at 174.7 to 175.4 ps at SS (the flow's final report), and a partition's
own tree reaches its sinks 311.5 to 361.7 ps after its clock pin (its clock check), both in run clean_f.

- The clock pins must be driven with a transition of at most 45 ps, the clock slew limit, because the
  first buffer of the trunk sits close to the pin. The worst clock slew inside the block is 40.1 ps at SS
  (run clean_f).
- ``rt_clk`` enters on M4 at the west edge and is asynchronous to ``core_clk``. It clocks only the slot
  strobe register and the ``rt_rst_n`` synchronizer, so its insertion need not match anything. ``rt_slot``
  has 35% of the ``rt_clk`` period outside the pin, counted from the mean ``rt_clk`` arrival.
- In ``shift`` mode every clock runs at 100 MHz from its own pin.

Resets and synchronizers
------------------------

Both resets are synchronous inside the block, so both clocks must run while either reset is asserted. The
behaviour of each reset is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - input
     - synchronizer
     - minimum length
     - pin timing
   * - ``core_rst_n``
     - three flops on ``core_clk``, then a registered tree into the partitions
     - 24 ``core_clk`` cycles
     - asynchronous, one core period from the pin to the first stage
   * - ``rt_rst_n``
     - three flops on ``rt_clk``
     - 4 ``rt_clk`` cycles
     - asynchronous, one core period from the pin to the first stage
   * - ``rt_slot``
     - widened to one ``rt_clk`` period, then three flops on ``core_clk``
     - high for one ``rt_clk`` cycle
     - 35% of the ``rt_clk`` period outside the pin

- The resets may be asserted and released in any order and at any time, and they may overlap. The block
  needs no sequence between them.
- After a core reset the fabric must wait for ``s_axis_tready`` and may then send in any cycle. Beats
  accepted between the assertion of ``core_rst_n`` at the pin and its arrival through the synchronizer are
  discarded.
- After a core reset the active configuration is all zero. The first tile whose taps are used should follow
  a configuration beat and carry the slot mark, so that the configuration becomes active on it.
- Two strobes on ``rt_slot`` must be at least two ``rt_clk`` cycles apart. A strobe that falls in the window
  given in the interface specification, section Resets, is lost. A core reset clears the slot flag, so the
  first marked tile after a core reset needs a new strobe.
- Every beat of a tile must be sent before the first beat of the next tile, as given in the interface
  specification, section Input beats. A stream that breaks this rule stops.

Scan and test
-------------

``test_mode`` and ``scan_en`` must be held low in functional operation. Scan shift overwrites every flop, the
slot level included, so both resets must be applied after scan shift or test mode before functional use.
``test_mode`` opens every register clock gate, and ``scan_en`` holds every SRAM disabled. Each SRAM has a
clock gate of its own, opened only by a read or a write of that SRAM. Neither ``test_mode`` nor a reset opens
it, and ``scan_en`` holds it shut, so no SRAM sees a clock edge or a write while the chains shift. In a
capture cycle an SRAM is clocked only when the captured state requests it. Shift runs at 100 MHz on both
clocks. The chains use inverting scan flops, so a chain inverts once for each flop in it.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - flops a chain
     - clock
   * - 0 to 7, 8 to 15, 16 to 23, 24 to 31
     - ``u_part0`` to ``u_part3``, eight each
     - 1,949 or 1,950
     - ``core_clk``
   * - 32 to 38
     - top
     - 2,323 or 2,324
     - ``core_clk``
   * - 39
     - top, the ``rt_clk`` flops
     - 3
     - ``rt_clk``

A full load takes 2,324 shift cycles, 23.2 us at 100 MHz. All 40 chains shift through the routed netlists
(run clean_a, 2,364 cycles with the flush). The synchronizers' first stages are not scanned, and no chain ends on one. The chain
order, with every flop by instance name, is in the hand-off's chain lists.

Power and bumps
---------------

The analysis assumes a flip-chip bump array over the whole die with 16 um pads. VSS bumps sit at (24.2 + 50i,
24.2 + 50j) um and VDD bumps at (49.2 + 50i, 49.2 + 50j) um. The analysis feeds only the pads that lie
wholly on the 522.3 x 401.8 um outline frozen with the RTL: 80 for VSS and 70 for VDD.

- The block's supply pins are its M9 straps, three 2 um straps of each net under each bump column, 6.4 um
  apart; the chip meets the block there and at the bumps above them. M8 straps of 2 um alternate between
  the nets every 6.25 um, with a 0.8 um VDD strap by the bottom edge. The partitions' supply pins are M6
  straps, fed from the top's M7 straps, which stand over each partition in VDD/VSS pairs every 5.4 um
  (0.544 um wide, one pair astride the partition's centre line) and over the spine and channels at one
  strap of each net every 10.8 um.
- The feed points for the static IR analysis lie on each of the three M9 straps under each pad, at the
  pad's centre and 7 um either side (720 points for VSS, 630 for VDD). The analysis takes the supply as
  ideal there.
- The bump, package and board drops are outside the block's 3% limit. The chip must hold the nominal supply
  at the pads.

The 3% static drop is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``ce_part``
     - 0.5%
     - 0.42% on VDD, 0.34% on VSS (sign-off)
     - clean_e
   * - ``ce_top``
     - 2.5%
     - 1.87% on VDD, 1.91% on VSS (sign-off); 1.08% on VDD, 0.76% on VSS with each
       partition's current spread over its pins (project check)
     - clean_e
   * - sum
     - 3%
     - 2.29% on VDD, 2.26% on VSS, from the two sign-off runs
     - clean_e

Sign-off's ir check joins each partition's whole current to the midpoint of each of its pin rectangles, on
the partition's centre line, and reads the drop there. Until release 1.2 the run along the partition's own
M6 pins to that line put the check at 2.79% on VDD and 2.70% on VSS (run clean_d); the pair of M7 straps
astride each centre line takes that run away (runs/ir_top.rst). The block brings its M7, M8 and M9
straps with it, so the chip's grid stops at the block's outline and meets it through the bumps.

The analysis takes 3 mW for each 256x64 SRAM and 2 mW for each 256x32, so these drops are estimates. A
different bump map changes the top's share and needs a new IR run at the top.

Pins, layers and blockages
--------------------------

Pins sit at two-track pitch. The span that each edge needs is counted in the plan, section Pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - placement (um)
   * - north
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``, ``core_clk``,
       ``core_rst_n``
     - M5, M7
     - x = 232.9 to 289.4, ``core_clk`` at 261.20
   * - south
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - M5, M7
     - x = 257.6 to 264.8
   * - west
     - ``rt_clk``, ``rt_rst_n``, ``rt_slot``
     - M4, M6
     - y = 200.8 to 200.9, in the centre channel
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4, M6
     - y = 198.6 to 203.2, in the centre channel
   * - top face
     - VDD, VSS
     - M9
     - straps under the bumps

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - clock trunk
     - clock leaves
     - power
   * - ``ce_part``
     - M1 to M6
     - M5, M6
     - M2 to M4
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``ce_top``
     - M1 to M7
     - M5 to M7
     - M2 to M4
     - M7, M8 and M9 straps, pins on M9

The abstract of each level blocks every layer that it uses over its whole outline: M1 to M9 for ``ce_top``,
so the chip routes nothing over the block, and M1 to M6 for ``ce_part``, so the top crosses the partitions
on M7 only. The block brings its own M8 and M9 straps, so the chip's grid stops at its outline and meets it
through the bumps.

The four partition copies are the same hardened ``ce_part`` with one LEF, GDS and timing view set. They are
mirrored so that every pin edge faces the spine and every clock pin sits at the die centre.

=========  ========  ===========  ========  ================
instance   quadrant  orientation  antennas  ``scan_in`` bits
=========  ========  ===========  ========  ================
u_part0    NW        R0           0 to 3    [7:0]
u_part1    NE        MY           4 to 7    [15:8]
u_part2    SW        MX           8 to 11   [23:16]
u_part3    SE        R180         12 to 15  [31:24]
=========  ========  ===========  ========  ================

Every copy has its origin on a 2.16 um grid, the common multiple of two rows and the M4 pitch, which keeps
the M4 pins of the MX and R180 copies on the top's tracks. A change of the partition height must keep that
rule, and the floorplan check in CI holds it.

Clock trunk layers
------------------

``make clock-layers`` and ``make handoff`` report the clock wire of each routed level by layer, split into
trunk (from the clock pin down to the last buffer level and into the clock gates) and leaf (the nets that
reach registers and SRAMs). The report fails when a trunk net has wire below M5 other than the short pieces
that enter its pins, which must lie within 0.5 um of a pin of the net. The top (run clean_c), in um:

.. code-block:: text

   class    nets        M1       M2       M3       M4       M5       M6       M7
   trunk     394       0.0     16.6      7.5     30.8   1513.3   6641.8   4616.3
   leaf      756       0.0   3903.9  13733.3  10789.8      0.0      0.0      0.0
   trunk wire below M5 within 0.50 um of a pin: 54.93 um in 3828 pieces
   CLOCK LAYERS PASS: every trunk net lies on M5-M7 but for ways into its pins

The partition (run clean_c) has 3669.1 um of trunk on M5 and 4451.4 um on M6, and 63.6 um below M5,
all of it within 0.5 um of a pin.

.. figure:: images/ce_top_clock_trunk.png

   Clock trunk wiring of ``ce_top`` (run clean_c), coloured by layer, with the partition and SRAM
   outlines. The pieces on M2 to M4 are the ways into the buffer pins.

.. figure:: images/ce_part_clock_trunk.png

   Clock trunk wiring of ``ce_part`` (run clean_c), coloured by layer, with the SRAM outlines.

Both pictures are generated by ``scripts/clock_picture.py`` from the trunk wires that
``scripts/clock_layers.tcl`` lists from the routed DEF, and ``make handoff`` draws them again for every
build.

Hand-off files
--------------

``make handoff`` writes ``build/handoff/ce_part/`` and ``build/handoff/ce_top/``, each with a
``SHA256SUMS``, and puts ``derive_grade.py`` beside them. It fails when any file below is missing or
empty. ``make layout`` must have built both routed levels first, and ``make signoff`` runs the hand-off
at its end.

.. list-table::
   :header-rows: 1

   * - file, for LEVEL ``ce_part`` and ``ce_top``
     - contents
     - built by
   * - ``LEVEL.odb``
     - final routed database in the layout tool's own format (tools/README.rst)
     - ``make layout``
   * - ``LEVEL.def``
     - the same database as DEF, for any other tool
     - ``make layout``
   * - ``LEVEL.gds``
     - GDS, the top's with the partition's layout merged into its four copies
     - ``make layout``
   * - ``LEVEL.lef``
     - abstract with pins and blockages
     - ``make layout`` (``ce_part``), ``make handoff`` (``ce_top``)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, one corner a model, each written in a session of its own;
       the partition's are removed before each session and checked afterwards to exist and be newer
       than the routed database (``scripts/check_views.sh``, run views_b)
     - ``make layout`` (``ce_part``), ``make handoff`` (``ce_top``)
   * - ``LEVEL.v``
     - routed netlist, the top's with ``ce_part`` as a module
     - ``make layout``
   * - ``LEVEL.spef``
     - extracted parasitics of the level alone, the top's without the partitions' insides
     - ``make layout``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints written flat from the routed database with its SPEF at SS, TT and FF, the
       port budgets counting from the register nearest the mean clock arrival at all three corners
     - ``make handoff``
   * - ``LEVEL.scan_chains.txt``
     - the chains as routed, the top's list holding all 40
     - ``make layout``
   * - ``LEVEL.clock_layers.txt``, ``LEVEL_clock_trunk.png``
     - trunk-layer report and picture
     - ``make handoff``
   * - ``grade.tcl``, ``grade.mk``
     - the kit grade that the build used
     - ``make grade``

Flat timing of the top reads the partition's netlist and SPEF under each of the four instance paths.

The SRAMs have a typical Liberty view only, which every corner reads with a late derate of 1.166 and an
early one of 0.90. Arcs through an SRAM in the slow and fast models, and slack at SS and FF on paths that
start or end at an SRAM, are therefore estimates. The SRAM read data leaves the clock 218 ps after the edge
in the typical view.

Kit grade
---------

The long-life grade is derived from the installed kit by ``derive_grade.py`` and may only tighten it: a 6%
aging derate on top of the 5% on-chip variation (late 1.113, early 0.95 on cells and nets), transition
limits of 60 ps on data and 45 ps on clocks, and clock trunks on M5 to M7 (M5 and M6 in the partition)
with leaves on M2 to M4. Chip integration reruns it against its own kit and compares the result with the
``grade.tcl`` that the build used:

.. code-block:: sh

   python3 derive_grade.py --kit $FLOW_HOME/platforms/asap7 --out grade_check
   diff <(tail -n +2 grade_check/grade.tcl) <(tail -n +2 build/handoff/ce_top/grade.tcl)

The first line of each file names the kit it was derived from, so the comparison starts at the second.

The script reads the SS Liberty of the three threshold flavours and of both SRAMs, the technology LEF
and the platform's routing settings (``MIN_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``). It stops with ``GRADE FAIL`` and one line for each value that would loosen the
kit: a transition limit above the lowest ``max_transition`` of those Liberty files, a level routing above
the kit's highest routing layer, a clock trunk outside the kit's clock layers, or a derate below the on-chip
variation floor. It then writes no grade at all. On the kit that built the block the kit's own transition
limit is 227 ps and its clock layers are M4 to M7, so every value tightens. The leaves on M2 to M4 reach
below the kit's lowest clock layer by the plan's choice, and they are held only to the kit's signal layers.
An unchanged ``grade.tcl`` means that the views hold for the integrator's kit. A changed one means that
the block must be rebuilt and signed off against it.

What is open
------------

Each item stands in signoff/pending under the key given. Sign-off has no open item at either level.

.. list-table::
   :header-rows: 1

   * - key
     - item
     - figure
     - run
   * - ``ce_part_placed_slack``
     - the partition's setup as placed against the project's own 0 ps check, within the specification's
       -45 ps
     - -0.6 ps
     - clean_f

The partition's utilization, 56.8%, is below the 62% that the floorplan sized its core for, because the
outline frozen with the RTL at 1.0 was kept while 1.1 took 23% of the partition's cells out. In run clean_f
every sign-off check passes at both levels at the release bars, and every project check passes.

The hand-off SDC of each mode names one reference register, the one nearest the mean clock arrival at SS,
TT and FF with the hand-off SPEF. Sign-off takes the register nearest the mean afresh at each corner from its
own extraction, so the SDC does not name sign-off's register. With the hand-off SPEF sign-off's registers lie
0.1 to 2.3 ps from the mean at their own corners, and the SDC's within 0.1 ps at all three. Until
release 1.2 the top's static IR drop stood open on a tool row (release notes).

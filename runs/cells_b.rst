Cells and power at their causes (release 1.1 trials)
====================================================

Release 1.0 placed 492,407 cells in the block against about 280,000 planned, and drew 512.1 mW
at full rate (run ``clean_a``). This record holds the trials that decided the 1.1 flow. Each
partition trial runs the partition's flow from the committed netlist in a folder of its own
(``make FLOW_WORK=... part-place``, and ``part-cts part-route`` where routed figures are
given), with the change passed to make. Cells are counted by ``scripts/cell_classes.py``;
"placed" is the layout of detailed placement, physical-only cells apart. Setup is the worst
slack at SS and hold at FF from the flow's own reports; power is sign-off's power check
(``signoff run --only power``) on the routed layout, at TT on the locked workload.

Placement: where the buffers came from
--------------------------------------

Synthesis leaves 12,903 of the partition's nets over the 60 ps transition limit (its report
``limits.txt``). Timing-driven global placement then repairs the design twice while it
spreads the cells, the first time at an overflow of about 0.35 with the cells still heaped, and
keeps all it adds: 40,408 buffers and inverters, 28% of the cell area.

.. list-table:: Partition, placement only
   :header-rows: 1

   * - run
     - change from route_part_e's settings
     - placement and setup buffers
     - slew, load and fanout repair
     - netlist cells placed
     - placed setup (ps)
   * - pA
     - none; reproduces route_part_e's placement
     - 40,408
     - 2,122
     - 102,155
     - +22.0
   * - pB
     - ``GPL_KEEP_OVERFLOW = 0.2``: the first repair pass not kept
     - 38,332
     - 2,160
     - 100,552
     - -11.5
   * - pC
     - ``set_opt_config -spend_slack 1`` before global placement
     - 39,535
     - 2,292
     - 101,518
     - +8.7
   * - pD
     - ``set_opt_config -area_per_period 0.5``
     - 40,147
     - 2,127
     - 101,934
     - +33.3
   * - pE
     - ``set_opt_config -area_per_period 0.2``
     - 40,311
     - 2,172
     - 102,113
     - +27.3
   * - pF
     - FAx1 kept out of synthesis (adders of XOR, XNOR and MAJ cells; 68,051 cells synthesized
       instead of 60,198)
     - 25,028
     - 1,797
     - 94,707
     - +14.6
   * - pI
     - as pF, flops with two loads or more swapped to x2
     - 22,448
     - 1,748
     - 92,123
     - +16.0
   * - pL
     - placement buffers taken out by name before the resize stage, setup repair after it
     - 22,222
     - 12,324
     - 94,173
     - +40.4
   * - pJ
     - as pL on pF's netlist
     - 25,877
     - 8,610
     - 101,853
     - +29.4
   * - **pN**
     - **no repair kept in global placement (``GPL_KEEP_OVERFLOW = 0``); the resize stage
       buffers the spread placement, then setup repair (``flow/scripts/setup_after_resize.tcl``)**
     - **0**
     - **18,693**
     - **79,322**
     - **+45.4**
   * - pO
     - as pN on pF's netlist
     - 20,114
     - 10,660
     - 98,875
     - +18.7
   * - pQ
     - as pN, flops with two loads or more swapped to x2
     - 0
     - 17,789
     - 78,347
     - +13.3

Readings:

- The repair settings of placement (pB to pE) move the count by 2% at most. The buffers are
  for the limits, as 1.0's record found, and not bought by the price of period.
- The x1 full adder (pF) is a real cause: it meets the 60 ps limit at SS below about 0.9 fF,
  and barring it removed 15,380 buffers. But the adders of simpler cells are slower, and once
  the placement buffers were planned again (pO) setup repair needed 23,578 buffers to close
  them. The adder was left as it was.
- The largest cause was the time of the repair, not the cells. In pL, buffers removed from
  the spread placement came back as 12,275 slew buffers and 49 setup buffers, and remove_buffers
  could not take out the inverter pairs (22,222 left). Keeping none of global placement's
  repair (pN) left the resize stage to buffer the spread placement for the limits (18,693
  cells) and setup repair to close timing by sizing: it resized 55,906 cells (26,303 up, 27,653
  threshold swaps) and inserted only 60 buffers, and placed setup rose to +45.4 ps.
- Flop drive (pI, pQ) changed the count by about 1,000 either way at a cost of setup slack,
  and was not kept. Setup repair in pN chose x4 for 10,897 flops, which mattered for power
  (below).
- A repair that sizes before it buffers was also tried on pA's placement as
  ``repair_timing -recover_power 100``: it changed no cell, since the placed slack (22 ps) lay
  within what the repair keeps in hand.

The top behaves alike: against route_part_e's views the stock placement gave 83,330 cells at
+66.0 ps (tA) and pN's arrangement 64,238 at +75.1 ps (tB).

Routed partition and power
--------------------------

.. list-table:: Partition, routed, with sign-off's power
   :header-rows: 1

   * - run
     - change
     - routed cells
     - hold cells
     - setup, hold (ps)
     - worst clock slew (ps)
     - power (mW)
   * - clean_a (1.0)
     - none
     - 110,784
     - 6,930
     - +16.2, +7.7
     - 43.0
     - 117.05
   * - pN (r1)
     - placement as above
     - 87,816
     - 7,271
     - +10.3, +6.7
     - 39.0
     - 118.99
   * - pS
     - as pN, x4 scan flops kept out of repair
     - 86,843
     - 6,488
     - +11.9, +6.8
     - 39.5
     - 114.70
   * - pT
     - as pS, chains stitched again by clock leaf behind the tree (``SCAN_REORDER = 1``)
     - 84,563
     - 4,053
     - +7.0, +9.1
     - 52.5, fails
     - 114.17
   * - **pU**
     - **as pT, with the tree's cells held in place (``CTS_FIRM_TREE = 1``)**
     - **84,928**
     - **4,041**
     - **+15.4, +7.7**
     - **39.2**
     - **115.04**
   * - pW
     - as pU, with the flow's power recovery at global route (``RECOVER_POWER = 100``)
     - stopped
     -
     -
     -
     -
   * - pX
     - as r4's partition, with ``repair_timing -recover_power 100`` in the hook after global
       route's timing repair, ahead of the slew repair
     - 84,987
     - 4,041
     - +0.9, +8.5
     - 42.8
     - 114.99

Readings:

- pN drew more than 1.0 in spite of 23,000 fewer cells: setup repair had moved 10,897 flops to
  SDFHx4, whose clock pin loads 0.60 fF against 0.45 fF for x1 to x3. On pN's placement the
  x4 flops swapped back to x2 needed 57 more buffers and kept +31.1 ps. With x4 kept out of
  repair (pS) the flops drew 13.5 mW instead of 16.9 mW.
- The chains stitched again by leaf (pT) took hold cells from 6,488 to 4,053, and the clock
  slew failed again as in 1.0's trial cells_part_b: setup repair moved ``wr_grid_bank_q`` and
  ``wr_grid_en_q`` 22 um from their leaf buffer ``clkbuf_leaf_48_core_clk``. Holding every
  clocked cell where the tree left it (pU) mended that leaf. Hold cells draw 0.3 to 0.4 mW in
  the partition, so the gain is in cells, not power.
- pW stopped at global route: the flow's power recovery step reports power with both corners
  loaded and the timer asks for a scene (STA-0103).
- pX is that recovery as a step of the project's own, on the global routes after the last timing repair.
  It resized 8,263 cells (2,885 down, 2,854 up, 2,524 threshold swaps), spent the routed setup
  slack from +15.8 to +0.9 ps, and saved 0.05 mW against r4's partition (114.99 against
  115.04 mW in sign-off's power check). Sign-off splits pX's power as 82.50 mW in the SRAMs,
  13.95 mW sequential, 13.15 mW combinational and 5.39 mW clock; internal 63.11 mW, switching
  10.89 mW and leakage 1.99 mW at TT. Sizing on slack reaches the leakage and the internal power
  of the cells that it resizes, and at TT leakage is 2 mW of 115. It was not kept.
- Sign-off splits pU's 115.04 mW as 82.50 mW in the SRAMs (their Liberty and the stated
  3.0 mW and 2.0 mW a macro), 14.0 mW in the scan flops, 7.4 mW in other logic, 5.5 mW in slew
  buffers, 5.3 mW in the clock tree and 0.3 mW in hold cells (by instance,
  ``power/instances.tsv``). Of 1.0's
  117.05 mW the SRAMs drew the same 82.50 mW. The logic that layout can change is about a
  quarter of the partition's power.

Top: repair behind the tree
---------------------------

With the new placement the top placed 58,786 cells at +63.9 ps (r2), but its repair behind
the tree, limited to named moves, inserted 15,512 buffers at once for 14 endpoints 30.6 ps
short (``u_in_parser.port_grid_count[7]`` the worst), and the routed top held 91,853 cells
with 23,062 setup buffers. Without the buffering move (tC) that repair left 16.7 ps on five
endpoints, global route's repair closed them, and the routed top held 75,609 cells at +5.3 ps
setup and +9.3 ps hold, clock slew 43.6 ps (r2: 44.9 ps).

Slew after the last timing repair
---------------------------------

Sign-off's electrical check on tC's layouts (``--only`` with the figures' checks) found 36 pins
over the 60 ps limit at SS at the top, up to 151 ps at ``remap254866/A``, and two at 60.6 ps in
the partition, on cells that global route's timing repair had resized or rebuilt after its own
slew repair. No later step repairs the limits, so a hook after global route
(``flow/scripts/slew_after_repair.tcl``) repairs them once more on the global routes,
legalizes and routes the changed nets again: it found 28 nets over in the partition (77
buffers) in run r3, which routed the partition at +15.8 ps setup and +7.7 ps hold and the top
at +5.3 ps and +10.5 ps in the flow's reports, with no router violation and no barred cell.

Clock slew once routed
----------------------

r3's top read 54.6 ps of clock slew at ``clkbuf_leaf_105_core_clk/A`` in the flow's final
report, against the 45 ps clock limit. The net ``clknet_13_22__f_core_clk`` is a BUFx6f that
drives two BUFx24 and five BUFx6f leaf buffers, the farthest 27 um away, routed on M5 to M7
with a via stack down to each pin. The slews along the way, at SS:

.. list-table::
   :header-rows: 1

   * - where
     - slew at the worst pin (ps)
   * - after the tree, estimated wires
     - 40.0 (driver output 39.1)
   * - on the global routes
     - 50.9
   * - routed, extracted (r3, r4)
     - 54.6 (driver output 52.0)
   * - routed, the same driver in SLVT (same footprint, by ``swapMaster`` on r4)
     - 48.2 (driver output 45.2)

The tree builder was given a load ratio of 0.5 (r4): it reported that the limits set its slew
target to 34.6 ps either way (CTS-0909), and r4's tree and routes came out the same as r3's. A
threshold swap alone leaves 3.2 ps over, so the driver has to be larger. The global routes see
the load that the tree's estimate leaves out, so the hook after global route drives the clock
nets too: each net whose worst pin reads over its target on the global routes gets the next
larger buffer of the clock buffer list, up to three steps.

.. list-table::
   :header-rows: 1

   * - run
     - target on the global routes
     - drivers resized (partition, top)
     - worst routed clock slew, partition / top (ps)
     - routed setup, hold, top (ps)
   * - r4
     - none
     - 0, 0
     - 40.5 / 54.6 at ``clkbuf_leaf_105_core_clk/A``
     - +5.3, +10.5
   * - r5
     - 45 ps
     - 0, 8
     - 40.5 / 45.1 at ``clkbuf_leaf_105_core_clk/A``
     - +5.6, +10.5
   * - **r6**
     - **41 ps (the limit less 4 ps)**
     - **9, 27**
     - **38.7 / 41.6 at** ``clkbuf_0_u_out_merge__08133_/A``
     - **+4.6, +10.6**

In r5 the driver went from BUFx6f to BUFx8, which the global routes put at 45.0 ps and routing
at 45.1 ps. Routing added 3.7 ps to the worst net (50.9 to 54.6 ps), so r6 keeps 4 ps in hand:
that driver became BUFx12f. At the top 14 nets whose drivers are already BUFx24 stay above the
target on the global routes, up to 46.3 ps (``clknet_0_u_in_parser__03973_``), and the hook warns
of each; once routed the worst of all is 41.6 ps, at ``clkbuf_0_u_out_merge__08133_/A``. r6's top was routed against r4's partition views.

The same 4 ps at both levels (r7, the whole layout) grew nine partition drivers; the partition's
views moved, the top placed 66,415 cells instead of 59,057, and routed 1.5 ps short of setup
on ``s_axis_tuser[0]`` into ``u_in_parser.port_grid_count[7]``, the top's tightest port path
since r2. A timing repair in the hook after the clock drive (r8) made it worse: it inserted
1,283 hold cells for the 8 ps hold margin, could not repair setup by sizing (-4.1 ps on the
global routes) and left 1,007 slew misses for 842 more buffers, and the top routed at -1.5 ps
again. It was taken out. In the partition routing had come out below the global routes on the
clock nets (worst pin 44.6 ps there, 40.5 ps routed in r4), so the partition's nets are driven
to the limit itself (``CLOCK_SLEW_MARGIN = 0``), which resizes none of r4's, and the top keeps
its 4 ps (r9).

Slew once routed
----------------

Sign-off's electrical check on r9 (``--only`` with the figures' checks) passed the partition and
failed the top on 25 pins over the 60 ps limit at SS, up to 94.1 ps at
``u_soft_buffer.g_write[0].word[92]$_DFF_P_/D``; the flow's own extraction read 30, up to
101.8 ps. They are the two-pin nets of long slew-buffer chains in the spine: ``net234712``, a
BUFx16f driving a BUFx10 68 um away, went up and down between M2 and M7 over its length and
carried 18.8 fF of wire. The global routes had put these nets under the limit with the top's
20% margin. No estimate before detailed routing sees this, so the last violations are repaired
on the routed database: a hook after detailed routing (``flow/scripts/slew_after_route.tcl``)
extracts the routed nets, repairs the limits on the extracted parasitics with 5% in hand,
legalizes, takes the wires off the nets of every new, resized or moved cell and routes them
again. In r10 it inserted 43 buffers and resized 45 cells on 41 nets, routed 123 nets again in
17 seconds with no router violation, and left no pin over the limit in the flow's extraction;
the top routed at +6.9 ps setup and +10.6 ps hold with 41.5 ps of clock slew. In the partition
it finds no pin over and changes nothing. r10 is the layout of the release run.

Kept for 1.1
------------

pN's placement at both levels, x4 scan flops out of repair, pU's scan order and firm tree in
the partition, tC's repair behind the top's tree, the slew repair after global route's timing
repair, the clock drive on the global routes (r9) and the slew repair on the routed nets (r10). FAx1 and the flop drive stay as synthesis
gives them. The release run's counts and power are in runs/clean_b.rst.

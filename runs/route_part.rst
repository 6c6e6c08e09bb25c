Partition to GDS
================

The partition was taken from detailed placement through scan stitching, the clock tree, timing
repair after the tree and at global route, detailed routing, filler and decap cells, GDS, and
its LEF and timing views, one corner a session from the routed database. All stages run from
make targets at 8 threads (4 for the sizing runs below); the whole partition takes about five
minutes.

Scan and clock tree
-------------------

Eight chains of 1,949 or 1,950 flops are stitched by location after the first global
placement. Each chain walks a band of flops west and back east, so both of its ends lie at the
east-edge scan pins. Chains 0 and 4 hold an odd number of inverting flops. No lockup latch is
needed: there is one clock, the gated branches are balanced within 48 ps, and repair covers the
shift paths' hold.

The trunk of the tree lies on M5 and M6 and the leaves on M2 to M4, set net by net before
global routing. The trunk-layer report finds no trunk wire below M5 except pin access, and
fails on a case whose trunk is on M3. The tree builder chose RVT buffers unless told, which
cost about 150 ps of insertion, so the LVT clock buffers are named in the configuration.
Detaching the SRAM clocks and hanging them on the register tree was tried and dropped: the
nearest ungated leaf put them at 700 ps and the SRAM inputs missed hold by 250 ps, while the
tree builder already gives each SRAM a leaf of its own within the register spread.

Utilization
-----------

The first routed partition (route_part_a) met timing but ended at 63.4% utilization against
the 62% target, because repair added 40% to the scan netlist's cell area where the core had
allowed 35%. Cell area grows with the core, so the allowance was found in three runs:

.. list-table::
   :header-rows: 1

   * - run
     - allowance
     - core (um)
     - utilization
     - setup WNS (ps)
     - hold WNS (ps)
   * - route_part_a
     - 35%
     - 205.0 x 181.5
     - 63.4%
     - 13.8
     - 7.4
   * - route_part_b
     - 43%
     - 208.8 x 185.2
     - 63.2%
     - 28.2
     - 7.8
   * - route_part_c
     - 55%
     - 214.2 x 190.1
     - 59.3%
     - 25.9
     - 7.2
   * - route_part_d
     - 50%
     - 211.9 x 187.9
     - 61.2%
     - 30.1
     - 7.3

Slack is the flow's final report with the extracted parasitics at SS (setup) and FF (hold).
route_part_d is kept. Its
final report reads::

    clock slow: 15612 sinks, insertion 353.3 to 387.4 ps, mean 370.5, skew 27.2 ps
    clock slow: 14 SRAMs, insertion 366.7 to 380.7 ps
    clock fast: 15612 sinks, insertion 211.1 to 233.5 ps, mean 223.5, skew 20.8 ps
    clock network: 17954 pins, worst slew 39.3 ps at bc_mean_q[15]$_DFF_P_/CLK

with 114,770 cells (10.2% SLVT), no router violation and no global-route overflow. The sign-off
subset of slack, electrical, clocks, routing and antenna passed on route_part_a (setup +21.0 ps,
hold +7.1 ps, clock skew 46.7 ps, clock slew 38.9 ps).

The routed-layout check reads the same database and fails when the period is cut to 800 ps::

    routed ce_part: setup WNS -76.0 ps, hold WNS 7.8 ps
    ROUTED FAIL: ce_part misses setup or hold, and signoff/pending lists no slack row for it

Weaknesses
----------

- The cell count grows from 60,198 at synthesis to about 115,000, mostly repair buffers and
  inverters for the 60 ps slew limit, and hold cells.
- Hold is thin at FF (+7 ps), and the views ask for about 128 ps of input hold, which the top's
  tree must cover.
- The flow's own IR analysis reads 1.75%, against the partition's 0.5% share of the drop; the
  sign-off ir check has not been run on it yet.

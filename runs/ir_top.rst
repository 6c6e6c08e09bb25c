Top IR drop
===========

The top's sign-off run signoff_top_b, on the layout of route_top_c, failed its static IR drop at
10.43% on VDD (73.0 mV) and 9.17% on VSS, against the top's 2.5% share of the 3% budget. The worst
points were the supply pins of the four partitions, which draw 468 mW of the top's 513 mW.

Diagnosis
---------

The ir check's current and voltage files of signoff_top_b were read, and the same layout and inputs
were run again in the analyzer of the flow, once with each layer's resistance set to nearly zero. The worst drop
in each case:

.. list-table::
   :header-rows: 1

   * - resistance taken out
     - VDD drop
   * - none (signoff_top_b)
     - 10.43%
   * - M9
     - 10.42%
   * - M8
     - 6.54%
   * - M7
     - 7.57%
   * - M7, M8 and M9
     - 2.69%
   * - V6 to V8 cuts
     - 9.80%
   * - M1 to M5 and their cuts
     - 9.58%
   * - M6
     - 2.18%

Most of the drop lies on M6, and all of the M6 at the partitions is their own supply pins. The grid
generator placed every connection that the grid defines. Over each partition and each net the layout holds
700 M6 to M7 via arrays (4,200 cuts), one at each crossing of the 20 M7 straps and the 35 M6 pins, 80
M7 to M8 arrays (11,760 cuts) and 16 M8 to M9 arrays (3,136 cuts).

The current files show where the current goes. Along every M6 pin it flows from the M7 crossings toward
x = 112.455 um in u_part2 and u_part0 and x = 409.887 um in u_part1 and u_part3, which are the
partitions' centre lines. The pin segments next to those lines carry 4.3 to 5.0 mA each. The check
reports each partition as one node at its centre. The analysis thus joins a partition's whole current
(117 mW, 167 mA a net) to the midpoint of each pin rectangle, and the current then runs up to 107 um
along 0.288 um of M6 to reach it. In the partition every cell draws from the rails under it, and the
current enters the pins at all 700 crossings.

The same layout and inputs were run again with the partition's pin rectangles cut into pieces of 10.8 um,
which is the top's M7 pitch. The metal is the same, and each piece gets its share of the current. The
drop then fell to 2.99% (20.9 mV), and the worst point moved into the spine at ``clkbuf_leaf_149``. The
partitions' pins read 15 mV.

A hand estimate for one partition, 167 mA a net spread over 214 x 190 um (4.1 uA/um2), with 0.401 ohm a
square on M7, M8 and M9, is in line with that:

.. list-table::
   :header-rows: 1

   * - segment
     - estimate
   * - M7, 0.544 um every 10.8 um, up to 25 um to an M8 strap of its net
     - 10 mV
   * - M8, 1.6 um every 50 um, up to 25 um to an M9 strap
     - 16 mV
   * - M6 between M7 crossings, and the cuts
     - 1 to 2 mV
   * - total
     - about 28 mV (4%)

So the old grid missed the top's 2.5% share by the physical measure as well. M8 and M9 carried the
current over 25 um at the bump pitch, and M7 straps ran up to 25 um to reach them.

Fix
---

flow/ce_top/pdn.tcl now lays M8 straps at the layer's maximum width of 2 um, alternating between the
nets every 6.25 um, so no M7 strap runs more than about 6 um to one of its net. Each bump column has
three 2 um M9 straps of its net, 6.4 um apart inside the 16 um pad. The grid generator dropped a second
strap of a net at 3.2 or 4 um. M7, which is the top's only signal layer over the partitions, keeps
its straps and tracks. scripts/bump_sources.py gives feed points on all three straps under each pad, and
lists the bumps that lie on the outline frozen with the RTL, which adds a VDD column at x = 499.2 um.

Sign-off's ir check still joins each partition's current to its pin midpoints, and no grid above M6
can carry that. With M7, M8 and M9 all at nearly zero resistance it still reads 2.69%. The check cannot
judge this design, so ce_top:ir and ir_sum stay listed with a reason that starts with ``tool:``. In
their place, scripts/ir_spread.py runs the flow's analyzer on the routed top with the partition's pins
cut into 10.8 um pieces, the power of sign-off's own run, the partitions' power from their sign-off
run, and the feed points of signoff/ce_top.power.toml. It fails above the 2.5% limit, as it did on
route_top_c at 2.99%. The IR-sum check takes the top's figures from it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - analysis
     - VDD
     - VSS
   * - signoff_top_b
     - route_top_c, old grid
     - sign-off ir check
     - 10.43%
     - 9.17%
   * - ir_spread_a
     - route_top_c, old grid
     - spread (scripts/ir_spread.py), fails
     - 2.99%
     - 3.07%
   * - signoff_top_c
     - route_top_e, new grid
     - sign-off ir check
     - 4.23%
     - 4.09%
   * - ir_spread_b
     - route_top_e, new grid
     - spread, passes
     - 1.20% (8.4 mV)
     - 1.13% (7.9 mV)

With the partition's own 0.36% (VDD) and 0.36% (VSS) from signoff_part_c, the IR-sum check reads 1.56%
and 1.49% against 3%. route_top_e routed with no router violation at +27.5 ps setup and +8.7 ps hold in
the flow, against +11.1 and +8.3 ps for route_top_c, so the grid cost no timing.

Not run: the spread analysis does not model the inside of the partitions. Their own drop comes from
the partition's sign-off run and is added by the IR-sum check.

Release 1.2: the check again, and a denser M7 grid
--------------------------------------------------

At release 1.2 each partition draws 77.2 mW (110 mA a net), against 117 mW in 1.0. Sign-off's ir check
on the release layout reads 2.79% on VDD at ``u_part0`` (112.455, 300.081) and 2.70% on VSS at
``u_part1`` (409.887, 299.697), the centre lines of the partitions, in runs clean_c and clean_d, and the
same again in run ir_retry (``signoff run signoff/ce_top.toml --only ir`` with signoff 1.6d on clean_c's
top). The spread analysis reads 1.15% and 0.77% on the same layout. At ``u_part1`` the nearest VDD M7
straps cross the partition's pins 2.8 um and 8.0 um from the centre line, and the nearest VSS straps
2.6 um and 8.2 um, so the check's figure follows where it puts the current against the 10.8 um pitch.

Trial m7_dense took the top from its floorplan with the M7 straps at a 5.4 um pitch (width 0.544 um,
spacing 2.156 um) over the whole die, which would put a strap of each net within 2.7 um of every
midpoint, on the partition's routed views of clean_c. It did not route:

.. list-table::
   :header-rows: 1

   * - figure
     - clean_c
     - m7_dense
   * - M7 routing resource at global route
     - 4,366,476
     - 3,667,279
   * - global route overflow (M3, M5, M7)
     - 0
     - 200 (142, 36, 19)
   * - global route wire length
     - 1,011,424 um
     - 1,090,921 um
   * - nets at global route
     - 67,361
     - 93,117 (the cause of the extra nets was not looked into)
   * - detailed route
     - clean
     - 15,138 violations after five iterations, stopped

The ir check could not be read on its globally routed database, since sign-off's workload run failed on
the netlist of that unfinished layout; this was not looked into. A denser grid over the partitions alone,
which would leave the spine's and channels' M7 to the signals, was not tried.

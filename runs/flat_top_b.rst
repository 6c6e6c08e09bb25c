Flat timing of the top: partition clock balance
===============================================

Flat timing of route_top_c over the four partitions of route_part_e missed setup at SS in functional
mode (run flat_top_a) on the two input ports whose paths hold logic ahead of their first register:

.. code-block:: text

   ce_top slow func: setup worst slack -13.0 ps, total negative slack -66.2 ps
   s_axis inputs max: u_in_parser.port_grid_count[7]$_SDFFE_PP0P_/D  1253.1 1266.1  -13.0 (VIOLATED)
   m_axis_tready max: u_out_merge.m_axis_tdata[8]$_DFFE_PP_/D         1237.6 1247.1   -9.5 (VIOLATED)

The top's own timing against the partition views passed the same paths at +10.9 and +14.4 ps. The
port budgets count from the mean clock arrival over all registers, which in flat timing is mostly the
partitions' (62,392 of 78,657 registers), and the reference register moved from the parser to a Kalman
engine inside u_part2.

Insertion into the partitions
-----------------------------

Insertion is counted from each partition clock pin to its registers, late and early, at SS and FF.
The view column is the Liberty view's clock tree arcs at the slew that the top gives the pin (18.2 ps at
SS, 10.6 ps at FF). The partition alone is the routed partition with its own SPEF and an ideal edge at
its clock port. West is u_part0 and u_part2, east u_part1 and u_part3, which agree to 0.1 ps.

.. list-table:: Insertion from the partition clock pin, ps (least / mean / most)
   :header-rows: 1

   * - corner, edge
     - view arc
     - partition alone
     - flat, west
     - flat, east
   * - SS late
     - 350.9 (max arc)
     - 334.1 / 355.3 / 384.8
     - 339.7 / 360.9 / 390.4
     - 339.9 / 361.2 / 390.7
   * - SS early
     - 293.1 (min arc)
     - 273.4 / 285.9 / 314.3
     - 277.7 / 290.2 / 318.6
     - 277.9 / 290.4 / 318.8
   * - FF late
     - 213.5 (max arc)
     - 203.5 / 216.8 / 235.1
     - 205.7 / 219.0 / 237.3
     - 205.8 / 219.1 / 237.4
   * - FF early
     - 178.2 (min arc)
     - 167.0 / 176.1 / 190.7
     - 168.8 / 177.9 / 192.5
     - 168.9 / 178.0 / 192.5

The partition alone and the flat copies differ by the 2 to 5 ps that the pin's slew adds, and the
figures are the same after the fix below, since the partition did not change. Each
possible source was checked in turn:

- Slew and load at the pin. The top gives each pin 18.2 to 18.9 ps at SS both against the view and in
  flat timing, and the pin arrives at 162.5 ps against the view and 162.7 ps flat. The view's pin
  capacitance loads the top's leaf buffer as the partition's own input net does.
- The view's corner. Each view is written in a session of its own corner, and its arcs match that
  corner's partition alone.
- The driving cell. The views are already written without the drivers' SDC lines, and the arcs at an
  ideal edge follow from the partition alone with no driver, as the next item shows.
- The view's arcs hold the earliest and the latest register without the derates: 345.6 ps at an ideal
  edge is the latest late arrival 384.8 ps divided by 1.113, and 287.7 ps is the earliest early 273.4
  ps divided by 0.95 (FF: 211.2 and 175.8 ps). The view carries no mean.
- The tree target. The tree builder balanced the top's registers against the latest partition
  register and left the partitions' mean about 15 ps after the top's own at the tree stage. Routing
  then took about 5% off the top's tree as estimated there, 27.4 ps at the top's registers (519.8 to
  492.4 ps late) against 13.5 ps at the partition pins, while the partitions' own insertion was
  already routed.

So the view is right about the partitions, to 3.7 ps on the midway arrival, and the tree around them
is not. Against the views the top's registers already lay 23.5 ps (midway) before the partitions'
registers, and flat 27.2 ps.

Fix
---

Two changes, both in the flow:

- The views of a routed partition are written with a file beside each one (``ce_part_slow.insertion``
  and so on) that holds the partition's mean late and early insertion at an ideal edge and at the
  45 ps clock slew limit. At SS that is 355.2 / 285.9 ps and 367.4 / 296.2 ps. The Liberty views
  themselves are unchanged, bit for bit.
- A hook after the top's tree (``flow/scripts/partition_clock_balance.tcl``, then the usual finish of
  the tree stage) takes each partition pin's arrival plus that mean insertion at the pin's slew, and
  compares it with the mean of the top's own registers, with the top's arrivals scaled by the 0.95
  that routing leaves of them. While the partitions lie later, every branch that leaves the way from
  the clock port to the partition pins gets one more buffer of the kind that drives it.

The trial ran the top's tree stage with POST_CTS_TCL pointing at the hook. On route_top_c's
placement it put two BUFx12f ahead of ``clkbuf_4_0_0_core_clk``, the only branch
that leaves the way to the partitions, which holds all the top's own registers and soft SRAMs:

.. code-block:: text

   partition clock core_clk: registers 30.1 ps after the top's own once routed (top's mean here 470.9 ps)
   partition clock core_clk: partition_balance_1_0 (BUFx12f_ASAP7_75t_L) ahead of 1 loads of clknet_3_0__f_core_clk
   partition clock core_clk: registers 14.4 ps after the top's own once routed (top's mean here 487.5 ps)
   partition clock core_clk: partition_balance_2_0 (BUFx12f_ASAP7_75t_L) ahead of 1 loads of clknet_3_0__f_core_clk
   partition clock core_clk: registers -1.1 ps after the top's own once routed (top's mean here 503.8 ps)

Two other moves were tried at the tree stage and dropped. Feeding the partition pins from the net
above their leaf buffer gave 60.8 ps of slew at the pins, and feeding that leaf buffer from one level
higher gave 64.8 ps at its input, both over the 45 ps clock slew limit.

The top was then routed from the new tree (run route_top_g): no router violation, global-route
overflow 0, and the flow's final report gives +9.0 ps setup at SS and +8.4 ps hold at FF (route_top_c:
+11.1 and +8.3 ps). The top's registers now arrive at 510.8 to 561.3 ps late at SS, inside the 640 ps
insertion limit.

Results
-------

Midway clock arrivals (the reference of the port budgets) in flat timing, and the spread of the 1,211
registers on the stream ports around the flat mean, in ps:

.. list-table::
   :header-rows: 1

   * - arrival
     - SS flat_top_a
     - SS flat_top_b
     - FF flat_top_a
     - FF flat_top_b
   * - top's own registers, mean
     - 446.3
     - 482.6
     - 274.6
     - 297.4
   * - partition registers, mean (u_part0)
     - 473.5
     - 476.5
     - 291.8
     - 294.2
   * - all registers, mean
     - 467.8
     - 477.7
     - 288.0
     - 294.7
   * - port registers against that mean
     - -34.7 to -19.1
     - -9.3 to +9.1
     - -19.8 to -10.4
     - -4.0 to +5.9

Worst port paths in flat timing (functional mode), slack in ps:

.. list-table::
   :header-rows: 1

   * - path
     - SS flat_top_a
     - SS flat_top_b
     - FF flat_top_a
     - FF flat_top_b
   * - ``s_axis_*`` into the parser, setup
     - -13.0
     - +11.7
     - +200.9
     - +216.5
   * - ``m_axis_tready`` into the output merge, setup
     - -9.5
     - +12.9
     - +192.1
     - +204.9
   * - ``s_axis_*`` into the parser, hold
     - +74.0
     - +38.5
     - +38.2
     - +20.5
   * - ``m_axis_tready``, hold
     - +91.0
     - +64.0
     - +49.3
     - +28.9
   * - ``s_axis_tready`` out, setup
     - +216.6
     - +207.6
     - +372.2
     - +361.8
   * - ``m_axis_*`` out, setup
     - +168.0
     - +119.5
     - +320.0
     - +279.2
   * - ``m_axis_*`` out, hold
     - +85.9
     - +110.1
     - +36.3
     - +50.3
   * - whole level, setup WNS (TNS)
     - -13.0 (-66.2)
     - +11.7 (0)
     - +192.1 (0)
     - +204.9 (0)
   * - whole level, hold WNS
     - +17.0
     - +17.0
     - +7.7
     - +7.7

The project's flat timing check on route_top_g passes in all four sessions:

.. code-block:: text

   ce_top slow func: setup worst slack 11.7 ps, total negative slack 0.0 ps
   ce_top slow func: hold worst slack 17.0 ps, total negative slack 0.0 ps
   ce_top slow shift: setup worst slack 4796.1 ps, total negative slack 0.0 ps
   ce_top slow shift: hold worst slack 17.0 ps, total negative slack 0.0 ps
   ce_top fast func: setup worst slack 204.9 ps, total negative slack 0.0 ps
   ce_top fast func: hold worst slack 7.7 ps, total negative slack 0.0 ps
   ce_top fast shift: setup worst slack 5667.2 ps, total negative slack 0.0 ps
   ce_top fast shift: hold worst slack 7.7 ps, total negative slack 0.0 ps
   FLAT_TIMING PASS: 4 corner and mode sessions

Against the views alone the top's worst input path went from +10.9 to +7.9 ps at SS, since the top's
registers now sit after the partitions' rather than before them.

Logic ahead of the input registers
----------------------------------

The worst input path still carries logic between the pin and its first register. From
``s_axis_tuser[1]`` at the north edge to ``u_in_parser.port_grid_count[7]`` the data path takes
382.3 ps at SS: five buffers along the wire from the pin (about 100 ps) and 17 gates of the kind
decode and the grid count's enable and increment. ``m_axis_tready`` reaches the output merge's read
pointer and data registers through a similar depth. With the clock fix both pass at +11.7 and +12.9
ps, so no register slice is needed to close them. A slice at the pins would take these paths to about
110 ps, but it is an RTL change (a pipeline stage and a skid buffer behind ``s_axis_tready``), and the
RTL is frozen.

Not run
-------

- The full sign-off and its slack subset on route_top_g, the 40-chain scan shift simulation, the
  routed-netlist equivalence proof and the IR analysis. The two new buffers are on the clock network
  only.
- The project's flat clock check ran at SS and FF in functional mode only (run clocks_top_c), not at
  TT or in shift mode, whose clock network is the same. Both sessions pass: insertion at most 561.3
  ps, skew 55.9 ps (80.5 ps on route_top_c) and clock slew at most 42.8 ps at SS, and 343.5 ps,
  33.4 ps and 32.6 ps at FF.

On the landed layout
--------------------

The flow now runs the balance after every top tree (route_top_h, on the placement of route_top_f with
the new grid). There it added three buffers, with a projected gap of 32.0, 16.4 and 0.9 ps before each.
The clean sign-off run then covered everything listed above as not run (run clean_a):

.. list-table::
   :header-rows: 1

   * - figure
     - route_top_f, no balance
     - route_top_h, with balance
   * - flat setup at SS, functional mode
     - +7.3 ps
     - +16.8 ps
   * - flat hold at FF
     - +7.7 ps
     - +7.7 ps
   * - flat insertion, skew and clock slew at SS
     - 552.5 ps, 75.5 ps, 43.1 ps
     - 585.8 ps, 85.9 ps, 43.0 ps
   * - routed setup and hold, the flow's report
     - +27.2 ps, +8.8 ps
     - +19.5 ps, +8.8 ps

route_top_f passed flat timing without the balance by 7.3 ps, for a reason that was not traced. The
balance takes out the known cause and leaves 16.8 ps.

Placement at two lanes
======================

Both levels were taken through floorplan, power grid, tap cells, scan-flop swap and global and detailed
placement with the two-lane netlists (60,198 cells in the partition, 34,528 in the top). Timing is read at the
SS corner with the SDC's derates (late 1.113, early 0.95, the SRAMs at 1.166 and 0.90), ideal clocks and
placement parasitics.

The partition meets with 31.8 ps to spare, at 59.9% utilization in a 207.2 x 183.6 um die, and the floorplan
check finds no violation. The same flow on the four-lane netlist had given -34.8 ps in a 260.1 x 230.6 um core.

The top missed by 339 ps. A census of the violating endpoints showed 370 of 401 in the parser's prior write
data (``u_in_parser.prior_data_spine``), where one phase counter selected among the 8 priors of a slice for
each of the three RB SRAMs and fanned out to all four partition copies. The slot crossing
(``u_slot_sync.slot_level`` to the synchronizer's first stage, bounded at one core period) missed by 169 ps
through a chain of about 30 buffers, because the rt flop sat at the west pins and the synchronizer in the
spine.

The next trial gave each RB SRAM a registered one-hot select with a copy for each partition slice, registered the
decode a cycle ahead, replaced the output merge's count adders by pointers, and placed the rt flop and the
synchronizer in one region at the centre channel, so that the long wire lies in the rt_clk domain.

.. list-table::
   :header-rows: 1

   * - run
     - top WNS (ps)
     - top TNS (ns)
     - violating endpoints
     - slot crossing (ps)
   * - place_lanes2
     - -339.0
     - -45.2
     - 401
     - -169
   * - place_lanes2_parser
     - -274.4
     - -18.1
     - 274
     - +694

The worst paths left are wire in the spine: the soft-symbol write data (-274 ps, from the work register
through an 8:1 selection), the prior pick against the broadcast's prior reads (-210 ps) and the soft SRAM
address (-169 ps). Two other trials were worse and were dropped: sending priors through the grid spine
register (-568 ps) and a region for the port and work registers at the north end (-595 ps). The top's
placed slack stands in signoff/pending.

Not checked at this stage: hold with a built clock tree, the clock tree itself, routing, IR drop and the
scan chains, which are swapped in but not stitched.

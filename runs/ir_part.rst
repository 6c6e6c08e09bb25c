Partition IR drop
=================

The partition's sign-off run (signoff_part) failed its static IR drop at 0.92% on VDD and 0.89% on
VSS, against the partition's 0.5% share of the 3% budget. Most of the partition stood near 0.3%.

Cause
-----

The M1 and M2 rails in a channel between two SRAMs stop at the SRAM halos. At the regular 5.4 um pitch
one M5 strap pair falls inside a channel, 3.5 to 4.4 um from its west end, so each row in the channel
was fed by a single M2 to M5 via stack. The SRAM clock pins lie at the top corners of the SRAMs, so the
top row of each grid channel holds about four large clock leaf buffers, about 87 uA on one rail. Of the
58 VDD pins over 0.5%, 49 lay in those rows, with the worst at ``clkbuf_leaf_56_core_clk`` in grid
channel 2. The other 9 lay in the state-row channel between state SRAMs 1 and 2, where the regular VSS
strap lands half on the rail ends and the grid generator drops its via stacks. One prior SRAM had only
one VSS strap across its supply bars.

Extending the M5 straps to the die edge changed nothing, because the resistance is in the rails and the
single stacks inside the channels.

Fix
---

flow/ce_part/pdn.tcl reads the placed SRAMs after the regular grid is defined and adds an M5 strap
pair, of the regular width and spacing, 0.5 um inside the halo at each end of every channel between two
SRAMs, unless a regular pair already lies within 0.8 um and wholly on the rails. Any SRAM crossed by
fewer than two straps of either net gets a pair over its supply bars. The run added 18 pairs (message
FLW-0740 in the power-grid log). The die, the pins and the 35 M6 supply pins of each net are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - setup (sign-off, SS)
     - hold (sign-off, FF)
     - worst location
   * - signoff_part (before)
     - 0.92%
     - 0.89%
     - +35.3 ps
     - +7.1 ps
     - ``clkbuf_leaf_56_core_clk``, top row of grid channel 2
   * - ir_part_a (after, IR, slack, routing, grid and DRC checks)
     - 0.36%
     - 0.36%
     - +21.5 ps
     - +7.8 ps
     - pins of the SRAM ``g_antenna[3].g_bank[0]``

No pin is over 0.5% after the fix. The worst drop now lies at SRAM pins, so it rests on the assumed
3 mW for each 256x64 SRAM.

Setup fell from +35.3 ps to +21.5 ps. The flow repeats exactly at a fixed thread count, and the old
grid run again gave +30.1 ps in its final report, but the same grid with its M5 straps shifted by 48 nm
(no electrical difference) gave +15.8 ps, and three other strap layouts gave +11.4 to +16.8 ps. The
critical paths lie in the engine and lane logic, away from the channels. The +30.1 ps run took a far
heavier setup repair after the tree than any other, so it is read as a favourable draw of the flow
rather than the expected result.

Weaknesses
----------

- The channel tops are the most congested spot of the partition: global routing's tightest area is
  103% at (150.5, 177.8) against 97% before.
- A variant with fewer pairs broke the 45 ps clock slew limit on a leaf in grid channel 4, so the pairs
  also leave that leaf little room.
- The grid generator cannot limit a strap to a height range, so the added straps run the full height
  of the core.

First synthesis and the choice of LANES
=======================================

The plan sized a partition at 62,000 cells with ``LANES`` = 4 and left the final value to the first
synthesis. Both levels were synthesized with the project's synthesis script at the SS corner, with LVT, RVT
and SLVT cells, a 904.2 ps clock and every register kept. The top was synthesized with the partitions as black
boxes. At ``LANES`` = 4 the partition came out at 128,848 cells, so it was synthesized again at
``LANES`` = 2.

Cause
-----

The engines are far larger than planned. ``kalman_array`` is 103,347 cells at ``LANES`` = 4, about 45,000
for each engine, where the plan had 18,000 for both. The lanes are smaller than planned (22,418 against
36,000), but not by enough to offset the engines. From the partition's unit report at ``LANES`` = 4::

    g_lane[0].u_lane            5591
    u_kalman_array            103347
    u_prior_buffer               275
    u_grid_buffer                825

and at ``LANES`` = 2::

    g_lane[0].u_lane            5645
    u_kalman_array             50730
    u_prior_buffer               279
    u_grid_buffer                837

At 128,848 cells the partition is over the 110,000 synthesized cells that sign-off can hold on one level, and
over the locked ceiling of 124,000.

Decision
--------

``LANES`` takes the value whose partition count comes nearest 62,000, with no level over about 110,000
cells. ``LANES`` = 4 is 66,848 cells away and over the capacity, while ``LANES`` = 2 is 2,610 away. The package sets
``LANES`` = 2. The whole block is then 4 x 64,610 + 34,368 = 292,808 synthesized cells, where
the requirements estimate about 280,000 as placed.

The cost is the tile interval. The workload run of the testbench at ``LANES`` = 2 prints::

    FIGURE tile_cycles 2020

against a limit of 2117 for two lanes, and the other ten runs pass. The sign-off bench run
(``signoff run signoff/ce_top.toml --only bench``) passes 15 of 15 items with ``bench_tile_cycles`` = 2020.
The locked goal of 1058 at the time of this run was the four-lane figure, so it stood open in the sign-off
pending list with that reason; the locked goal is now 2117, the two-lane figure, and the row is gone. ``LANES`` = 4 still builds from the package constant and passes every bench run with ``tile_cycles`` 1016.

Results
-------

The timing column is the synthesis estimate of the layout (wires, clock tree and repair) at 904.2 ps. The
ideal-clock slack is the synthesis report's own timing before any repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``ce_part``, ``LANES`` = 4
     - ``ce_part``, ``LANES`` = 2
     - ``ce_top``
   * - cells
     - 128,848
     - 64,610
     - 34,368
   * - registers
     - 28,452
     - 16,528
     - 16,253
   * - area with SRAMs (um2)
     - 27,515
     - 18,686
     -
   * - SLVT cells
     - 12,730 (9.9%)
     - 7,137 (11.0%)
     -
   * - estimate at 904.2 ps
     - missed by 31 ps (3.5%)
     - met, 3 ps to spare
     - met, 3 ps to spare
   * - ideal-clock worst slack, before repair (ps)
     - -107.7
     - -161.0
     -
   * - ideal-clock total negative slack (ps)
     - -73,016
     - -100,950
     -
   * - ``tile_cycles`` (limit)
     - 1016 (1058)
     - 2020 (2117)
     -

The top splits as ``in_parser`` 14,476, ``out_merge`` 12,960, ``bcast`` 2,395, ``cfg_regs`` 804 and
``soft_buffer`` 589 cells, with about 3,100 in the rest.

Every worst path lies in the forward filter of engine 0. At ``LANES`` = 4 the estimate's latest path runs
inside the numerator (``u_forward/u_numerator``). At ``LANES`` = 2 it runs from the reciprocal register
``u_forward/u_recip/recip[8]`` to the product ``u_forward/u_p_new``, and the worst ideal-clock path ends at
the state write data ``u_forward/write_data[3]``. This is the recursion that the requirements name as the
first to fail setup under the aging derate.

Not checked
-----------

- Every timing figure here is a synthesis estimate. Nothing has been placed, clocked or routed at
  ``LANES`` = 2, and the SRAMs have only a typical view.
- The 3 ps left at ``LANES`` = 2 is a thin margin for an estimate, and the forward filter is the first path
  to look at after placement.
- At ``LANES`` = 2, 14,280 nets of the partition are over the 60 ps data slew limit (29,738 at
  ``LANES`` = 4), because synthesis leaves buffering to the layout.
- The top was synthesized once, at ``LANES`` = 4, and not again for this record. Only ``bcast`` depends on
  ``LANES``.
- The equivalence check was not run on the ``LANES`` = 2 partition netlist.
- The partition area is not yet turned into a die. The lower bound is derived in the plan, section Size and
  area, and the sizes come from the first placement at ``LANES`` = 2.

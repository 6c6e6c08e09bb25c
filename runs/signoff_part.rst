Partition sign-off
==================

The full sign-off run on the routed partition of run route_part_d (``signoff run signoff/ce_part.toml
--record``, 30 minutes on 6 cores) ends OPEN: 26 checks pass, and the only failure is the static IR drop,
which stands in signoff/pending. Frozen, antenna, rebuilt, levels, goals and faults have nothing to judge
here. The summary lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  crossings    2 of 2 items passed, 337 s
    PASS  electrical   13 of 13 items passed, 533 s
    PASS  parasitics   3 of 3 items passed, 535 s
    PASS  slack        36 of 36 items passed, 539 s
    PASS  corners      11 of 11 items passed, 539 s
    PASS  bench        14 of 14 items passed, 595 s
    PASS  power        3 of 3 items passed, 991 s
    PASS  coverage     5 of 5 items passed, 1029 s
    PASS  routing      6 of 6 items passed, 1125 s
    PASS  macros       11 of 11 items passed, 1131 s
    OPEN  ir           0 of 2 items passed, 1249 s
    PASS  rtl          7 of 7 items passed, 1256 s
    PASS  gatesim      22 of 22 items passed, 1298 s
    PASS  exceptions   3 of 3 items passed, 1474 s
    PASS  constrained  19 of 19 items passed, 1474 s
    PASS  clocks       10 of 10 items passed, 1474 s
    PASS  sdc          22 of 22 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=2010 synth_cells=60184 die_area_um2=40698 core_area_um2=39830 cell_area_um2=15405 wire_length_um=4.2853e+05 power_mw=119.35 period_ns
    SIGNOFF OPEN ce_part (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is +35.3 ps at SS and hold slack +7.1 ps at FF, with extracted parasitics and the SDC's
derates. The power figure includes 3 mW for each 256x64 SRAM and 2 mW for each 256x32 SRAM, and
comes from the workload run on the final netlist, so power and IR drop are estimates.

Two faults of the bench were found on the way and fixed before this run. The sign-off gate-level runs
start from random and all-ones states. In the first, a design assertion fired before the reset had
reached the parser, so the bench now turns the design's assertions on once both resets have been held
for their minimum length. In the second, the block showed ``s_axis_tready`` before its reset arrived and
the source counted the configuration beat as sent, so the opening case now starts once the block is
surely held in reset. Both are bench changes; the design was not changed for them.

The IR drop is open. Most of the partition sits near 0.3%, and the 58 pins over the 0.5% share lie in
the top row of the channels between the grid SRAMs, at large clock leaf buffers. Extending the M5
straps to the die edge (run with the straps extended, IR check only) gave the same 0.92%.

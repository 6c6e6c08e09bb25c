# Sodalite-CE

Sodalite-CE is an uplink channel re-estimator for one 100 MHz NR carrier with 16 receive antennas and two
layers. It cancels the other layer with its prior estimate, correlates the received grid with the soft-symbol
means, and runs a scalar Kalman filter and an RTS smoother over the 14 symbols of each tap. It is built in
ASAP7 at 1105.92 MHz under the long-life limits, as a top `ce_top` around four copies of one hardened
partition `ce_part`, with 60 SRAMs in all.

This is release 1.0 (tag `v1.0`, release notes in doc/release.rst). The RTL is frozen at commit 792ff80
(doc/plan.rst, RTL freeze). The figures come from `make signoff` run on a fresh clone of commit 731ba79
(run `clean_a`, runs/clean_a.rst), whose layouts are the ones that this commit and CI build; the commits
since then change documents, recorded figures, the pending list and the cell-class script, which
`make signoff` does not run. The block is not signed off:
the partition gives SIGNOFF PASS, and the top passes every check but its static IR drop, which stays open
because sign-off's ir check cannot judge a hardened partition's current (below). Every project check
passes.

![ce_top routed](doc/images/ce_top_routed.png)

The routed top (run `route_top_h`): the four partition copies at R0, MY, MX and R180 around the spine,
which holds the parser, the broadcast, the output merge and the four soft SRAMs. The thin horizontal lines
are the M8 supply straps.

![ce_part routed](doc/images/ce_part_routed.png)

The routed partition (run `route_part_e`): the grid SRAMs in two rows along the outer edges, the lanes and
the Kalman array between them, and the signal pins on the east edge that faces the spine. Both pictures are
drawn from the routed DEF by scripts/layout_image.tcl (`make part-route-image top-route-image`).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| partition sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `clean_a` |
| top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, ir open on the tool row; in `clean_a` the record check also failed, on the figures of the previous layout, which were then recorded | `signoff_top_e`, `clean_a` |
| setup at SS / hold at FF, sign-off | slack >= 0 | +21.5 / +7.8 ps partition, +22.5 / +8.7 ps top | `clean_a` |
| placed setup at SS with OCV and aging derates | WNS >= -45 ps | +22.0 ps partition, +77.3 ps top | `clean_a` |
| routed setup / hold in the flow's final report | slack >= 0 | +16.2 / +7.7 ps partition, +19.5 / +8.8 ps top | `clean_a` |
| flat timing of the top over the four partitions, SS and FF, both modes | slack >= 0 | setup +16.8 ps at SS, hold +7.7 ps at FF, both modes pass | `clean_a` |
| clock insertion to every flop and SRAM, flat | at most 640 ps | 585.8 ps at SS | `clean_a` |
| clock skew, flat | at most 120 ps | 85.9 ps at SS | `clean_a` |
| clock slew at every clock pin, every corner and mode | at most 45 ps | 43.0 ps at SS | `clean_a` |
| static IR drop, partition (sign-off) | 0.5% | 0.36% VDD, 0.36% VSS | `clean_a` |
| static IR drop, top, spread analysis (stands in for sign-off's check) | 2.5% | 1.20% VDD, 1.16% VSS | `clean_a` |
| static IR drop, top, sign-off's check | 2.5% | 4.23% VDD, 4.09% VSS (open, tool row) | `clean_a` |
| static IR drop, sum of both levels | 3% | 1.56% VDD, 1.52% VSS | `clean_a` |
| partition utilization and channel widths | 62%, channels at most 12 um | 59.5%, widest channel 10.82 um | `clean_a` |
| SLVT share of cells | at most 25% | 14.2% partition, 5.0% top | `clean_a` |
| router violations and DRC, both levels | none | none (sign-off's DRC checks sampled windows only: 88 of 440 in the partition, 435 of 2,173 at the top) | `clean_a` |
| trunk-layer report | trunks on M5 to M6 (partition), M5 to M7 (top) | pass at both levels, pictures in doc/integration.rst | `clean_a` |
| routed netlists equal to the RTL | proved | proved at both levels in sign-off, and by the project's own routed check in CI | `clean_a` |
| scan shift through all 40 chains | every chain shifts | all 40 chains through the routed netlists, 2,364 cycles; the partition's 8 alone, 1,990 cycles | `clean_a` |
| no control output unknown after reset, four-state | none | none in RTL and in both routed netlists | `clean_a` |
| tile interval (`bench_tile_cycles`) | at most 2117 (two lanes) | 2010 | `clean_a` |
| die area (`die_area_um2`) | at most 209,900 um2 top, 40,700 um2 partition | 209,856 um2 (522.3 x 401.8 um), 40,698 um2 (214.1 x 190.1 um) | `clean_a` |
| cells, partition / top, synthesized | about 62,000 / about 30,000 | 60,184 / 34,377 | `clean_a` |
| cells of the block as placed (four partitions and the top, physical-only cells apart) | about 280,000 | 492,407 placed, 563,634 routed | `clean_a` |
| coverage of lines and branches | 90% | 100% at both levels | `clean_a` |
| mutants, all and control | 85% and 70% | 86.7% and 95.0% partition, 90.0% and 90.0% top | `clean_a` |
| power at full rate, partition / block | | 117.1 mW / 512.1 mW | `clean_a` |

Figures come from the run named in runs/runs.csv, and sign-off figures from runs/signoff.csv. The block's
cells as placed are almost twice the estimate, which held for the synthesized netlists: placement adds
about 40,000 buffers a level, most of them for the 60 ps transition limit at SS (runs/cells.rst).

What is still open is listed in signoff/pending:

- `ce_top:ir`, a fault of the tool. Sign-off's ir check joins each partition's whole current (117 mW,
  167 mA a net) to the midpoint of each of its M6 supply pin rectangles, so the current runs up to 107 um
  along the partition's own 0.288 um pins to its centre line, where the physical partition draws it through
  all 700 crossings with the top's M7 straps. With the top's M7 to M9 at nearly zero resistance the check
  still reads 2.69%, so no grid above the pins can meet 2.5% under it (runs/ir_top.rst). In its place,
  `scripts/ir_spread.py` (`make check-ir-spread`) runs the same analysis with the partition's pins cut
  at the M7 pitch, and the IR-sum check takes the top's figures from it.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds simulation models of the SRAM macros and the clock gate |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, the case generator and the number-format range study |
| tests/ | cases written by the model (tests/cases/), unit tests, model tests, the bench script, the four-state bench and the self-test of the project checks |
| constraints/ | SDC by level and mode |
| scripts/ | the kit-grade derivation, the floorplan check, the project checks (doc/checks.rst), the layout picture and the bump table |
| flow/ | floorplan, macro, pin, power-grid, scan, clock-tree, placement and routing settings and hooks for both levels |
| signoff/ | sign-off configurations, the locked limits, the power tables and the pending list |
| doc/ | the plan, the interface specification, the design review, the integration notes, coverage and the project checks |
| runs/ | the table of runs, the sign-off figures and a record of each run that decided something |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the tools installed on the build machine: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools described in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3 with NumPy. Only
`SIGNOFF PASS` from `signoff` is sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and unit tests, `signoff run --only lock,design,bench,mutants` at both levels (coverage
is part of the bench check), the self-test of the project checks and the four-state simulation of the RTL,
synthesis, the layout of both levels to GDS (the partition first, then the top against the partition's
routed views), the floorplan, placed-layout and routed-layout checks, equivalence of the synthesized and of
the routed netlists with the RTL, and `signoff run --early` on both placed layouts. A clean run takes about
30 minutes on this machine.

| target | what it does |
| --- | --- |
| `make signoff` | rebuilds both levels to GDS, runs the full `signoff run` on the partition and then the top with the scan shift simulation beside them, then the other project checks (`make checks`, doc/checks.rst) and the trunk-layer report, and writes the hand-off views; it fails at the end if any step failed, and took about two hours in run `clean_a` |
| `make handoff` | collects each level's final database and DEF, GDS, LEF, timing models at three corners, routed netlist, SPEF, flat SDC of both modes, scan chain list, trunk-layer report and picture, and the kit grade into build/handoff/, with the kit-derivation script |
| `make checks` | the project checks on the routed layouts: SLVT share, utilization and channels, the top's spread IR analysis and the IR sum, four-state simulation, clock insertion, skew and slew, flat timing, scan shift |
| `make bench` | the testbench alone, outside sign-off |
| `make cases` | rewrites the test cases from the model |

build/ holds every result and is rebuilt from the committed files.

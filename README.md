# Sodalite-CE

Sodalite-CE is an uplink channel re-estimator for one 100 MHz NR carrier with 16 receive antennas and two
layers. It cancels the other layer with its prior estimate, correlates the received grid with the soft-symbol
means, and runs a scalar Kalman filter and an RTS smoother over the 14 symbols of each tap. It is built in
ASAP7 at 1105.92 MHz under the long-life limits, as a top `ce_top` around four copies of one hardened
partition `ce_part`, with 60 SRAMs in all.

This is release 1.1, commit 8c2b57a (release notes in doc/release.rst, where release 1.0 is commit dfaf71e). The RTL is frozen at commit 792ff80
(doc/plan.rst, RTL freeze), and the testbench is held to its locked copy. Release 1.1 takes the cells and
power that layout added in 1.0 out at their causes, on the same outline, RTL and limits, and removes the
defects of the 1.0 hand-off: the top's 2,271 cells of barred kinds, partition views that a crashed session
could leave stale, a release run of over four hours, and a DRC figure that did not say that sign-off samples
windows. The figures come from `make signoff` run on a fresh clone of commit 1f4f73d (run `clean_b`,
runs/clean_b.rst), whose layouts are the ones that this commit and CI build; the commits since then change
documents and the pending list, which `make signoff` does not run. The block is not signed off: the partition gives SIGNOFF PASS, and the top passes every check but its static IR drop, which stays open because sign-off's ir check cannot judge a hardened partition's current (below). The cell target of release 1.1 is met; the power target is missed and stands in signoff/pending.

![ce_top routed](doc/images/ce_top_routed.png)

The routed top (run `r10`, the layout of `clean_b`): the four partition copies at R0, MY, MX and R180 around
the spine, which holds the parser, the broadcast, the output merge and the four soft SRAMs. The thin
horizontal lines are the M8 supply straps.

![ce_part routed](doc/images/ce_part_routed.png)

The routed partition (run `r10`): the grid SRAMs in two rows along the outer edges, the lanes and the Kalman
array between them, and the signal pins on the east edge that faces the spine. Both pictures are drawn from
the routed DEF by scripts/layout_image.tcl (`make part-route-image top-route-image`).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| partition sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `clean_b` |
| top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, ir open on the tool row; the record check passes | `clean_b` |
| setup at SS / hold at FF, sign-off | slack >= 0 | +20.1 / +7.6 ps partition, +13.4 / +10.2 ps top | `clean_b` |
| placed setup at SS with OCV and aging derates | WNS >= -45 ps | +13.9 ps partition, +66.3 ps top | `clean_b` |
| routed setup / hold in the flow's final report | slack >= 0 | +15.8 / +7.7 ps partition, +6.9 / +10.6 ps top | `clean_b` |
| flat timing of the top over the four partitions, SS and FF, both modes | slack >= 0 | setup +6.9 ps at SS, hold +7.7 ps at FF, both modes pass | `clean_b` |
| clock insertion to every flop and SRAM, flat | at most 640 ps | 587.7 ps at SS | `clean_b` |
| clock skew, flat | at most 120 ps | 77.0 ps at SS | `clean_b` |
| clock slew at every clock pin, every corner and mode | at most 45 ps | 41.6 ps at SS (1.0: 43.0 ps) | `clean_b` |
| data transition at SS, sign-off's electrical check | at most 60 ps | 56.3 ps partition, 57.0 ps top; none over | `clean_b` |
| static IR drop, partition (sign-off) | 0.5% | 0.37% VDD, 0.36% VSS | `clean_b` |
| static IR drop, top, spread analysis (stands in for sign-off's check) | 2.5% | 1.23% on VDD, 1.25% on VSS | `clean_b` |
| static IR drop, top, sign-off's check | 2.5% | 4.15% VDD, 4.02% VSS (open, tool row) | `clean_b` |
| static IR drop, sum of both levels | 3% | 1.60% on VDD, 1.60% on VSS | `clean_b` |
| partition utilization and channel widths | 62%, channels at most 12 um | 56.7%, widest channel 10.82 um | `clean_b` |
| SLVT share of cells | at most 25% | 13.57% partition, 2.98% top | `clean_b` |
| router violations and DRC, both levels | none | none (sign-off's DRC checks sampled windows only: 88 of 440 in the partition, 435 of 2,173 at the top) | `clean_b` |
| cells of barred kinds, placed and routed, both levels | none | none (`scripts/check_barred.py`) | `clean_b` |
| trunk-layer report | trunks on M5 to M6 (partition), M5 to M7 (top) | pass at both levels: trunks on M5 to M6 in the partition and M5 to M7 at the top but for the ways into their pins (57.9 um and 51.8 um below M5, all within 0.5 um of a pin) | `clean_b` |
| routed netlists equal to the RTL | proved | proved at both levels in sign-off, and by the project's own routed check in CI | `clean_b` |
| scan shift through all 40 chains | every chain shifts | all 40 chains through the routed netlists, 2,364 cycles | `clean_b` |
| no control output unknown after reset, four-state | none | none in RTL and in both routed netlists | `clean_b` |
| tile interval (`bench_tile_cycles`) | at most 2117 (two lanes) | 2010 | `clean_b` |
| die area (`die_area_um2`) | at most 209,900 um2 top, 40,700 um2 partition | 209,856 um2 (522.3 x 401.8 um), 40,698 um2 (214.1 x 190.1 um) | `clean_b` |
| cells, partition / top, synthesized | about 62,000 / about 30,000 | 60,184 / 34,377 | `clean_b` |
| cells of the block as placed (four partitions and the top, physical-only cells apart) | release 1.1: at most 418,500 (15% under 1.0's 492,407) | 376,125 placed (-23.6%), 416,903 routed (1.0: 563,634) | `clean_b` |
| power at full rate on the locked workload, block | release 1.1: at most 486.5 mW (5% under 1.0's 512.1 mW) | 502.9 mW | `clean_b` |
| coverage of lines and branches | 90% | 100% at both levels | `clean_b` |
| mutants, all and control | 85% and 70% | 86.7% and 95.0% partition, 90.0% and 90.0% top | `clean_b` |
| `make signoff` on a fresh clone, build/ empty | shorter than 1.0's 4 h 16 min | 2 h 52 min (10,291 s), every step passing | `clean_b` |

Figures come from the run named in runs/runs.csv, and sign-off figures from runs/signoff.csv. The block's
cells as placed fell by 116,282 against 1.0, mostly because global placement keeps none of its early repair
now and setup repair sizes before it buffers (runs/cells.rst, release 1.1 against 1.0; the trials in
runs/cells_b.rst). They are still a third over the 280,000 estimate, which holds for the synthesized
netlists: the 60 ps transition limit at SS takes about 20,000 slew buffers a partition.

What is still open is listed in signoff/pending:

- `ce_top:ir`, a fault of the tool, tried again at this release and still open. Sign-off's ir check joins each partition's whole current (115 mW, 164 mA a net) to the midpoint of each of its M6 supply pin rectangles, so the current runs up to 107 um along the partition's own 0.288 um pins to its centre line, where the physical partition draws it through all 700 crossings with the top's M7 straps. It reads 4.15% on VDD and 4.02% on VSS (run `clean_b`); with the top's M7 to M9 at nearly zero resistance it read 2.69% (runs/ir_top.rst), so no grid above the pins can meet 2.5% under it. In its place, `scripts/ir_spread.py` (`make check-ir-spread`) runs the same analysis with the partition's pins cut at the M7 pitch, and the IR-sum check takes the top's figures from it.
- `ce_block:power_target`, the project's own row: release 1.1's power target of at most 486.5 mW for the block is missed at 502.9 mW (-1.8% against 1.0's 512.1 mW). Three attempts (placement that keeps no early repair, x4 scan flops out of repair, and power recovery on slack after the last timing repair) took a partition from 117.05 to 115.05 mW at best. 70% of the block's power is in its 60 SRAMs, which layout cannot change, and sizing on slack reaches only a small part of the rest (runs/clean_b.rst, section Power; runs/cells_b.rst).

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
| `make signoff` | rebuilds both levels to GDS, runs the full `signoff run` on the partition and then the top with the scan shift simulation beside them, then the other project checks (`make checks`, doc/checks.rst) and the trunk-layer report, and writes the hand-off views; it fails at the end if any step failed, and took 2 h 52 min in run `clean_b` |
| `make handoff` | collects each level's final database and DEF, GDS, LEF, timing models at three corners, routed netlist, SPEF, flat SDC of both modes, scan chain list, trunk-layer report and picture, and the kit grade into build/handoff/, with the kit-derivation script |
| `make checks` | the project checks on the routed layouts: SLVT share, utilization and channels, the top's spread IR analysis and the IR sum, four-state simulation, clock insertion, skew and slew, flat timing, scan shift |
| `make bench` | the testbench alone, outside sign-off |
| `make cases` | rewrites the test cases from the model |

build/ holds every result and is rebuilt from the committed files.

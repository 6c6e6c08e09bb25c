# Sodalite-CE

Sodalite-CE is an uplink channel re-estimator for one 100 MHz NR carrier with 16 receive antennas and two
layers. It cancels the other layer with its prior estimate, correlates the received grid with the soft-symbol
means, and runs a scalar Kalman filter and an RTS smoother over the 14 symbols of each tap. It is built in
ASAP7 at 1105.92 MHz under the long-life limits, as a top `ce_top` around four copies of one hardened
partition `ce_part`, with 60 SRAMs in all.

This is release 1.4, built from commit 76ceffd (release notes in doc/release.rst, where release 1.3 is
commit fafe47f, release 1.2 commit 51cd63a, release 1.1 commit 8c2b57a and release 1.0 commit dfaf71e). The
RTL is frozen at commit cce260f (doc/plan.rst, RTL freeze), and the testbench is held to its locked copy.
Release 1.4 keeps the layout of 1.3. It writes the hand-off SDC with the routed parasitics loaded, so that
the stream and partition budgets count from the register nearest the routed mean clock arrival, and its
integration notes give the clock reference of the layouts handed off. The interface specification states
the input buffer, the reset and slot-strobe timing and the output latency as the RTL has them. The figures
come from `make signoff SIGNOFF_FLAGS=--release` run on a fresh clone of commit 76ceffd with build/ empty
(run `clean_f`, runs/clean_f.rst), which runs each level's sign-off at the release bars. Both levels give
SIGNOFF PASS there, so the block is signed off, and every project check passed in the same run.

![ce_top routed](doc/images/ce_top_routed.png)

The routed top (run `clean_e`): the four partition copies at R0, MY, MX and R180 around
the spine, which holds the parser, the broadcast, the output merge and the four soft SRAMs. The thin
horizontal lines over the partitions are their M6 supply pins; supply straps are not drawn.

![ce_top supply straps](doc/images/ce_top_grid.png)

The top's M7 (red, upright) and M8 (violet) supply straps over the east part of `u_part0` (left), the spine
with two soft SRAMs and the west edge of `u_part1` (run `clean_e`, `make top-grid-image`): VDD/VSS pairs
every 5.4 um over the partitions, one strap of each net every 10.8 um over the spine.

![ce_part routed](doc/images/ce_part_routed.png)

The routed partition (run `clean_c`): the grid SRAMs in two rows along the outer edges, the lanes and the Kalman
array between them, and the signal pins on the east edge that faces the spine. Both pictures are drawn from
the routed DEF by scripts/layout_image.tcl (`make part-route-image top-route-image`).

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| partition sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks, at `--release` (the SRAM clock check now in the design's own bench) | `clean_f` |
| top sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, at `--release` (1.2: SIGNOFF OPEN on its ir tool row) | `clean_f` |
| setup at SS / hold at FF, sign-off | slack >= 0 | +4.1 / +7.0 ps partition, +12.6 / +10.4 ps top | `clean_f` |
| placed setup at SS with OCV and aging derates | WNS >= -45 ps | -0.6 ps partition (below the project's own 0 ps check, listed in signoff/pending), +64.3 ps top | `clean_f` |
| routed setup / hold in the flow's final report | slack >= 0 | +0.8 / +7.2 ps partition, +11.4 / +10.0 ps top | `clean_f` |
| flat timing of the top over the four partitions, SS and FF, both modes | slack >= 0 | setup +0.9 ps at SS, hold +7.2 ps at FF, both modes pass | `clean_f` |
| clock insertion to every flop and SRAM, flat | at most 640 ps | 542.5 ps at SS; in shift mode the 60 SRAM clock pins, stopped by their gates as the specification asks, are counted apart | `clean_f` |
| clock skew, flat | at most 120 ps | 60.1 ps at SS | `clean_f` |
| clock slew at every clock pin, every corner and mode | at most 45 ps | 40.1 ps at SS, at both levels | `clean_f` |
| data transition at SS, sign-off's electrical check | at most 60 ps | 56.6 ps partition, 56.0 ps top; none over | `clean_f` |
| static IR drop, partition (sign-off) | 0.5% | 0.42% VDD, 0.34% VSS | `clean_f` |
| static IR drop, top, sign-off's check | 2.5% | 1.87% VDD at `u_part0`, 1.91% VSS at `u_part3` (1.2: 2.79% and 2.70%) | `clean_f` |
| static IR drop, top, spread analysis (project check, each partition's current spread over its pins) | 2.5% | 1.08% VDD, 0.76% VSS | `clean_f` |
| static IR drop, sum of both levels, from the two sign-off runs | 3% | 2.29% VDD, 2.26% VSS | `clean_f` |
| partition utilization and channel widths | 62%, channels at most 12 um | 56.8%, below the 62% that the floorplan sized the core for: the outline frozen with the RTL at 1.0 was kept while 1.1 took 23% of the partition's cells out; widest channel 10.82 um | `clean_f` |
| SLVT share of cells | at most 25% | 16.85% partition, 3.48% top | `clean_f` |
| router violations and DRC, both levels | none | none (sign-off's DRC checks sampled windows only: 88 of 440 in the partition, 435 of 2,173 at the top) | `clean_f` |
| cells of barred kinds, placed and routed, both levels | none | none (`scripts/check_barred.py`) | `clean_f` |
| trunk-layer report | trunks on M5 to M6 (partition), M5 to M7 (top) | pass at both levels: trunks on M5 to M6 in the partition and M5 to M7 at the top but for the ways into their pins (63.6 um and 54.9 um below M5, all within 0.5 um of a pin) | `clean_f` |
| routed netlists equal to the RTL | proved | proved at both levels in sign-off | `clean_f` |
| scan shift through all 40 chains | every chain shifts | all 40 chains through the routed netlists, 2,364 cycles | `clean_f` |
| no control output unknown after reset, four-state | none | none in RTL and in both routed netlists | `clean_f` |
| every SRAM clocked only when requested (SRAM clock check) | no edge while idle, one edge in each requested cycle | all 60 SRAMs in every system testbench run and 14 in the partition unit bench; both wrong wrappers fail it | `make gating-test` |
| tile interval (`bench_tile_cycles`) | at most 2117 (two lanes) | 2010 | `clean_f` |
| die area (`die_area_um2`) | at most 209,900 um2 top, 40,700 um2 partition | 209,856 um2 (522.3 x 401.8 um), 40,698 um2 (214.1 x 190.1 um), the outline frozen with the RTL | `clean_f` |
| cells, partition / top, synthesized | about 62,000 / about 30,000 | 60,754 / 34,414 | `clean_f` |
| cells of the block as placed (four partitions and the top, physical-only cells apart) | release 1.2: at most 418,500, gates stated | 379,475 placed (as in 1.2), 422,842 routed | `clean_f` |
| power at full rate on the locked workload, block | release 1.2: at most 460.9 mW (10% under 1.0's 512.1 mW) | 341.7 mW (partition 77.20 mW; 1.1: 502.9 mW) | `clean_f` |
| coverage of lines and branches | 90% | 100% at both levels | `clean_f` |
| mutants, all and control | 85% and 70% | 86.7% and 95.0% partition, 90.0% and 90.0% top, by each level's own bench, at `--release` | `clean_f` |
| reference register of the hand-off SDC's port budgets, `core_clk` | the register that sign-off counts from | within 0.1 ps of the mean over the top's registers at SS, TT and FF (469.6 ps at SS), the partition's likewise; sign-off takes its own register at each corner, which the SDC does not name (listed below) | `clean_f`, `clocks_top_e` |
| `make signoff SIGNOFF_FLAGS=--release` on a fresh clone, build/ empty | none set | 2 h 3 min (7,403 s), exit 0 | `clean_f` |

Figures come from the run named in runs/runs.csv, and sign-off figures from runs/signoff.csv. The SRAMs'
clock-edge energy was most of the block's power in 1.1. The gates take it away in the cycles that do not
read or write a macro, which the workload requests in 11 to 19% of its cycles (run record SRAM enable
counts). The power figures rest on the SRAMs' abstract, typical-only views, so they are estimates; a
memory whose own views charge less while disabled would save less.

Sign-off has no open item at either level. What is still open is listed in signoff/pending or below:

- `ce_part_placed_slack`, the project's own row: the partition places at -0.6 ps setup on the frozen outline, inside the specification's placed target of -45 ps, and meets setup behind the tree and once routed.
- The partition's utilization, 56.8%, is below the 62% that the floorplan sized its core for: the outline frozen with the RTL at 1.0 was kept while 1.1 took 23% of the partition's cells out. The outline is not changed in this release.
- The hand-off SDC names one reference register a mode, the one nearest the mean clock arrival at all three corners with the hand-off SPEF, where sign-off takes another register at each corner from its own extraction (0.1 to 2.3 ps from the mean with the hand-off SPEF). The SDC cannot name the register that sign-off's timing run reports (run record Hand-off SDC reference register).
- The flow's routed check and final report read the flow's own SDC, whose reference register was taken after the tree with estimated wires.
- Known weaknesses, in doc/release.rst: thin margins in the partition, a placed setup repair that can tip into 27,000 buffers on a small change of placement (run `m7_dense_b`), and power and IR figures that rest on the SRAMs' typical-only abstract views.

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
is part of the bench check), the self-test of the project checks, the four-state simulation of the RTL, the SRAM clock check,
synthesis, the layout of both levels to GDS (the partition first, then the top against the partition's
routed views), the floorplan, placed-layout and routed-layout checks, equivalence of the synthesized and of
the routed netlists with the RTL, and `signoff run --early` on both placed layouts. A clean run takes about
40 minutes on this machine.

| target | what it does |
| --- | --- |
| `make signoff` | rebuilds both levels to GDS, runs the full `signoff run` on the partition and then the top with the scan shift simulation beside them, then the other project checks (`make checks`, doc/checks.rst) and the trunk-layer report, and writes the hand-off views; it fails at the end if any step failed. `make signoff SIGNOFF_FLAGS=--release` runs the level sign-offs at the release bars, and took 2 h 3 min (7,403 s) in run `clean_f` |
| `make handoff` | collects each level's final database and DEF, GDS, LEF, timing models at three corners, routed netlist, SPEF, flat SDC of both modes, scan chain list, trunk-layer report and picture, and the kit grade into build/handoff/, with the kit-derivation script |
| `make checks` | the project checks on the routed layouts: SLVT share, utilization and channels, the top's spread IR analysis and the IR sum, four-state simulation, clock insertion, skew and slew, flat timing, scan shift |
| `make clock-mean` | the mean `core_clk` arrival at each corner and mode, flat and over the top's own registers with the partitions as timing views, and the arrival of each register named in `MEAN_PINS` |
| `make bench` | the testbench alone, outside sign-off |
| `make cases` | rewrites the test cases from the model |

build/ holds every result and is rebuilt from the committed files.

# Sodalite-CE

Sodalite-CE is an uplink channel re-estimator for one 100 MHz NR carrier with 16 receive antennas and two
layers. It cancels the other layer with its prior estimate, correlates the received grid with the soft-symbol
means, and runs a scalar Kalman filter and an RTS smoother over the 14 symbols of each tap. It is built in
ASAP7 at 1105.92 MHz under the long-life limits, as a top `ce_top` around four copies of one hardened
partition `ce_part`, with 60 SRAMs in all. It is not signed off. The partition is routed to GDS and its
sign-off run is OPEN on one item, the IR drop. The top has been taken through its clock tree and routing
to -14.3 ps of setup slack, but its placed timing is not yet stable and its sign-off has not been run.

![ce_part routed](doc/images/ce_part_routed.png)

The routed partition (run `route_part_d` in runs/): the grid SRAMs in two rows along the outer edges, the
lanes and the Kalman array between them, and the signal pins on the east edge that faces the spine.

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| partition sign-off (`signoff run`) | SIGNOFF PASS | OPEN: 26 checks pass, IR drop open | `signoff_part` |
| core clock setup at SS, routed partition, sign-off | slack >= 0 | +35.3 ps | `signoff_part` |
| hold at FF, routed partition, sign-off | slack >= 0 | +7.1 ps | `signoff_part` |
| placed setup at SS with OCV and aging derates, top | WNS >= -45 ps | +66.7 and +25.9 ps on earlier netlists, -182 ps on the current one (open) | `place_spine_repair`, `route_top_a`, CI run of the current commit |
| routed setup / hold, top, flow's final report | slack >= 0 | -14.3 ps / +7.2 ps (open) | `route_top_a` |
| clock insertion to every flop and SRAM, partition alone, SS | at most 640 ps | 353 to 387 ps | `route_part_d` |
| clock skew, partition alone, SS | at most 120 ps | 27.2 ps | `route_part_d` |
| clock slew at SS, partition | at most 45 ps | 39.3 ps | `route_part_d` |
| static IR drop, partition's share | 0.5% | 0.92% (open) | `signoff_part` |
| partition utilization | 62% | 61.2% | `route_part_d` |
| SLVT share, partition | at most 25% of cells | 10.2% | `route_part_d` |
| tile interval (`bench_tile_cycles`) | 1058 (locked), 2117 for two lanes | 2010 | `signoff_part` |
| synthesized cells, partition / top | about 62,000 / about 30,000 | 60,184 / 34,420 | `signoff_part`, `place_spine_rtl` |
| coverage of lines and branches | 90% | 100% at both levels | sign-off coverage |
| mutants caught | 26 of 30, and 14 of 20 in control | pass at both levels | sign-off mutants |
| die | about 1.3:1 | 505.4 x 388.8 um (1.30:1) with the earlier partition | `place_spine_repair` |

Figures come from the run named in runs/runs.csv, and sign-off figures from runs/signoff.csv. What is
still open is listed in signoff/pending. The main open items are:

- The locked tile-interval goal of 1058 cycles is the four-lane figure. The lanes were set to two from
  counted cells (128,848 cells a partition at four lanes), so the goal stands open at 2010 cycles.
- The partition's static IR drop is 0.92% against its 0.5% share of the 3% budget.
- The top's placed timing moves by up to 250 ps between nearly equal netlists, because the crossings of
  the spine from the parser to the south partitions have no fixed place. The routed top misses setup by
  14.3 ps. Its sign-off, flat timing across the partitions, the 40-chain scan simulation, the IR sum of both
  levels and the hand-off views are not yet measured.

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
`$FLOW_HOME`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and Python 3 with NumPy. Only `SIGNOFF PASS`
from `signoff` is sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and unit tests, `signoff run --only lock,design,bench,mutants` at both levels, the
self-test of the project checks and the four-state simulation of the RTL, synthesis, the partition's
layout to GDS with its routed views and scan chain list, the top's layout to detailed placement against
those views, the floorplan, placed-layout and routed-layout checks, equivalence of the synthesized
netlists and `signoff run --early` on both placed layouts. `make bench` runs the testbench alone,
`make cases` rewrites the test cases from the model, and `make checks` runs the project checks on routed
layouts. build/ holds every result and is rebuilt from the committed files.

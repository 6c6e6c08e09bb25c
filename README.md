# Sodalite-CE

Sodalite-CE is an uplink channel re-estimator for one 100 MHz NR carrier with 16 receive antennas and two
layers. It cancels the other layer with its prior estimate, correlates the received grid with the soft-symbol
means, and runs a scalar Kalman filter and an RTS smoother over the 14 symbols of each tap. It is built in
ASAP7 at 1105.92 MHz under the long-life limits, as a top `ce_top` around four copies of one hardened
partition `ce_part`, with 60 SRAMs in all. It is not signed off: the design has reached placement at both
levels, and routing and the full sign-off run are the next work.

![ce_top after placement](doc/images/ce_top_placed.png)

The top after detailed placement (run `place_lanes2` in runs/): the four partition copies stand 2x2 around
the spine that holds the parser, the soft-symbol SRAMs, the broadcast and the output merge.

## Targets and measured results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, placed setup at SS with OCV and aging derates, partition | WNS >= -45 ps | +31.8 ps | `place_lanes2` |
| core clock, placed setup at SS with OCV and aging derates, top | WNS >= -45 ps | -274 ps (open) | `place_lanes2` |
| tile interval (`bench_tile_cycles`) | 1058 (locked), 2117 for two lanes | 2010 | sign-off bench run |
| synthesized cells, partition | about 62,000, at most about 110,000 | 60,198 | `synth_lanes` |
| synthesized cells, top | about 30,000 | 34,528 | `synth_lanes` |
| partition utilization at placement | 62% at the final layout | 59.9% | `place_lanes2` |
| die | about 1.3:1 | 505.4 x 388.8 um (1.30:1) | `place_lanes2` |
| testbench runs on RTL | every run passes | 11 of 11 | sign-off bench run |
| mutants caught, partition / top | 85% of 30, 70% of 20 | pass / pass | sign-off mutants run |
| equivalence of the synthesized netlists | proved | partition proved, top proved | `make eq` |
| SLVT share | at most 25% | 10.6% partition, 1.3% top, at synthesis | `synth_lanes` |

Figures come from the commit that adds them to runs/runs.csv. What is still open is listed in
signoff/pending and in the closing section of doc/design_review.rst. The main open items are:

- The locked tile-interval goal of 1058 cycles is the four-lane figure. The lanes were set to two from
  counted cells (128,848 cells a partition at four lanes), so the goal stands open at 2010 cycles.
- Scan chains are swapped in but not stitched, and there is no clock tree, routing, GDS, IR-drop, DRC or LVS
  result yet. The long-life sign-off, `signoff run` on both levels, has not been run whole.
- Clock insertion, skew and clock slew, flat timing across the hierarchy and the scan shift simulation have no
  script yet.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds simulation models of the SRAM macros and the clock gate |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, the case generator and the number-format range study |
| tests/ | cases written by the model (tests/cases/), unit tests, model tests and the bench script |
| constraints/ | SDC by level and mode |
| scripts/ | the kit-grade derivation, the floorplan check and the layout picture |
| flow/ | floorplan, macro, pin, power-grid, scan and placement settings and hooks for both levels |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The project needs the tools installed on the build machine: the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools described in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator and Python 3 with NumPy. Only `SIGNOFF PASS` from `signoff` is sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and unit tests, `signoff run --only lock,design,bench,mutants` at both levels, synthesis,
the layout of both levels to detailed placement, the floorplan and placed-layout checks, equivalence of the
synthesized netlists and `signoff run --early` on both placed layouts. `make bench` runs the testbench alone,
and `make cases` rewrites the test cases from the model. build/ holds every result and is rebuilt from the
committed files.

# Sodalite-CE: build, test and sign-off entry points. Tool-specific commands live in tools/.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS := ce_part ce_top
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/eq_routed.mk
include tools/flow.mk
include tools/handoff.mk

.DEFAULT_GOAL := ci
.PHONY: ci layout test model-test unit-test bench lock-design-bench early pending-slack cases

# MODEL AND CASES
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q tests/model

# UNIT TESTS
unit-test:
	$(MAKE) -C tests/unit/kalman_engine BUILD=$(abspath build/unit/kalman_engine)
	BUILD=build/unit/ce_part tests/unit/ce_part/run.sh
	tests/unit/ce_top/run.sh build/unit/ce_top

# SYSTEM TESTBENCH, outside sign-off, for quick runs
bench:
	BUILD_DIR=build/bench tests/bench/run.sh

# SRAM CLOCK GATES
.PHONY: gating-test
gating-test:
	BUILD_DIR=build/gating tests/gating/run.sh

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
lock-design-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

# SIGN-OFF: EARLY CHECKS ON THE PLACED LAYOUTS
early:
	signoff run signoff/ce_part.toml --early $(PART_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/ce_part.early
	signoff run signoff/ce_top.toml --early $(TOP_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/ce_top.early

# PROJECT CHECKS
# The targets that sign-off does not measure (doc/checks.rst). Each script fails on its own
# bad input in check-selftest.
CHECK_STA   = sta -no_splash -threads 4 -exit
CHECK_ORD   = openroad -exit -no_splash -threads 4
PART_ROUTED = PART_NETLIST=$(PART_RESULTS)/6_final.v PART_SPEF=$(PART_RESULTS)/6_final.spef
TOP_ROUTED  = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef

.PHONY: checks check-selftest check-vt check-utilization check-ir check-ir-spread check-fourstate check-fourstate-rtl check-clocks check-clocks-part check-clocks-top check-flat check-scan clock-mean

check-selftest:
	tests/checks/run.sh

check-vt:
	tclsh scripts/check_vt_share.tcl $(PART_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def

check-utilization:
	LAYOUT_DEF=$(PART_RESULTS)/6_final.def $(CHECK_ORD) scripts/check_utilization.tcl
	LAYOUT_DEF=$(TOP_RESULTS)/6_final.def LAYOUT_LEFS=$(PART_RESULTS)/ce_part.lef $(CHECK_ORD) scripts/check_utilization.tcl

# The IR sum adds the drops of sign-off's ir checks of the partition and the top. The spread
# analysis, which spreads each partition's current along its supply pins, stays a check of its own
# on the top's grid.
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)

check-ir-spread:
	scripts/ir_spread.py --layout $(TOP_RESULTS)/6_final.def --lefs $(KIT_LEFS) $(PART_RESULTS)/ce_part.lef \
	  --instances $(SIGNOFF_OUT)/ce_top/power/instances.tsv --part-report $(SIGNOFF_OUT)/ce_part/report.json \
	  --out build/checks/ir_spread

check-ir: check-ir-spread
	scripts/check_ir_sum.py $(SIGNOFF_OUT)/ce_part/report.json $(SIGNOFF_OUT)/ce_top/report.json

check-fourstate-rtl:
	tools/fourstate.sh rtl

check-fourstate: check-fourstate-rtl
	TOP_NETLIST=$(TOP_RESULTS)/6_final.v PART_NETLIST=$(PART_RESULTS)/6_final.v FOURSTATE_STITCHED=1 tools/fourstate.sh netlist

check-clocks: check-clocks-part check-clocks-top

check-clocks-part:
	CHECK_LEVEL=ce_part $(PART_ROUTED) $(CHECK_STA) scripts/clock_checks.tcl

check-clocks-top:
	CHECK_LEVEL=ce_top $(PART_ROUTED) $(TOP_ROUTED) $(CHECK_STA) scripts/clock_checks.tcl

# The mean core_clk arrival at each corner, flat and then over the top's own registers with
# the partitions as timing views, as sign-off counts the stream budgets from it
clock-mean:
	CHECK_LEVEL=ce_top $(PART_ROUTED) $(TOP_ROUTED) $(CHECK_STA) scripts/mean_arrival.tcl
	CHECK_LEVEL=ce_top PART_VIEWS='$(PART_RESULTS)/ce_part_{corner}.lib' $(TOP_ROUTED) $(CHECK_STA) scripts/mean_arrival.tcl

check-flat:
	CHECK_LEVEL=ce_top $(PART_ROUTED) $(TOP_ROUTED) $(CHECK_STA) scripts/flat_timing.tcl

check-scan:
	scripts/scan_shift_sim.py $(PART_RESULTS)/6_final.v --chains $(PART_RESULTS)/scan_chains.txt --top ce_part --build build/checks/scan_shift/ce_part
	scripts/scan_shift_sim.py $(TOP_RESULTS)/6_final.v $(PART_RESULTS)/6_final.v --chains $(TOP_RESULTS)/scan_chains.txt --top ce_top --build build/checks/scan_shift/ce_top

CHECKS_AFTER_SIGNOFF = check-vt check-utilization check-ir check-fourstate check-clocks-part check-clocks-top check-flat
checks: $(CHECKS_AFTER_SIGNOFF) check-scan

test: model-test unit-test lock-design-bench check-selftest check-fourstate-rtl gating-test

# ROUTED LEVELS
# Router violations and routed setup and hold against signoff/pending
ROUTED_CHECK = RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_routed.tcl RUN_LOG_NAME_STEM=check_routed run

.PHONY: routed-check
routed-check:
	$(ORFS) $(PART) $(ROUTED_CHECK)
	grep -q "ROUTED PASS" $(FLOW_WORK)/logs/asap7/ce_part/base/check_routed.log
	$(ORFS) $(TOP) $(ROUTED_CHECK)
	grep -q "ROUTED PASS" $(FLOW_WORK)/logs/asap7/ce_top/base/check_routed.log
	scripts/check_barred.py --barred '$(BARRED_CELLS)' $(PART_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def

# The partition is routed first, and the top is placed and routed against its routed views
PART_FLOW = part-place part-cts part-route part-views-final part-scan
TOP_FLOW  = top-place top-cts top-route top-scan
layout: grade synth $(PART_FLOW) $(TOP_FLOW) flow-check placed-check routed-check

ci: layout test eq eq-routed early

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, the partition
# first since the top's levels check reads its run, then the project's own checks and
# the hand-off views. The scan shift simulation needs only the layouts and takes over an
# hour, so it runs beside the sign-off runs. The project's checks run side by side after
# them, CHECK_JOBS targets at once, and the timing checks CHECK_SESSIONS corner and mode
# sessions at once each. Every step runs, and any failure fails the target at the end.
SIGNOFF_CORES ?= 12
# SIGNOFF_FLAGS=--release runs each level's sign-off at the release bars, where nothing may be open
SIGNOFF_FLAGS ?=
CHECK_JOBS ?= 3
CHECK_SESSIONS ?= 3
export CHECK_SESSIONS

.PHONY: signoff signoff-levels
signoff-levels:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

signoff: layout
	status=0; \
	$(MAKE) -k -j 2 signoff-levels check-scan || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) $(CHECKS_AFTER_SIGNOFF) clock-layers || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

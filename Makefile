# Sodalite-CE: build, test and sign-off entry points. Tool-specific commands live in tools/.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS := ce_part ce_top
SIGNOFF_OUT := build/signoff

include tools/synth.mk
include tools/flow.mk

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

# SYSTEM TESTBENCH, outside sign-off, for quick runs
bench:
	BUILD_DIR=build/bench tests/bench/run.sh

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
lock-design-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

# SIGN-OFF: EARLY CHECKS ON THE PLACED LAYOUTS
early:
	signoff run signoff/ce_part.toml --early $(PART_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/ce_part.early
	signoff run signoff/ce_top.toml --early $(TOP_RESULTS)/3_place.odb.def --out $(SIGNOFF_OUT)/ce_top.early

test: model-test unit-test lock-design-bench

layout: grade synth part-place part-views top-place flow-check placed-check

ci: layout test eq early

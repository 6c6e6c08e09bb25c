ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/kalman_engine
RTL   := $(ROOT)/rtl

ARITHMETIC := xf_mul xf_add xf_recip xf_from_fixed uf_to_xf xf_to_uf signed_multiply saturate
ENGINE     := kalman_engine kalman_forward kalman_smoother clock_gate $(ARITHMETIC)
ARRAY      := kalman_array kalman_constants state_buffer tap_out sram_256x64 $(ENGINE)
MODELS     := $(RTL)/models/ICGx1_ASAP7_75t_L.sv $(RTL)/models/fakeram_256x64.sv

# Without LANES the run takes the package and the vectors of the tree. With LANES=4 (or 2) it takes a copy
# of the package with that value and vectors made for it, both in the build folder.
ifeq ($(LANES),)
OUT     := $(BUILD)
PACKAGE := $(RTL)/ce_pkg.sv
CASES   := $(ROOT)/tests/cases/kalman_engine/
else
OUT     := $(BUILD)/lanes$(LANES)
PACKAGE := $(OUT)/ce_pkg.sv
CASES   := $(OUT)/cases/
endif

VERILATOR ?= verilator
FLAGS     := --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 4

.PHONY: all engine array vectors clean

all: engine array

$(OUT)/ce_pkg.sv: $(RTL)/ce_pkg.sv
	mkdir -p $(OUT)
	sed -E 's/(localparam int LANES +=) [0-9]+;/\1 $(LANES);/' $< > $@
	grep -q "LANES *= $(LANES);" $@

$(OUT)/cases/array_beats.hex: gen_vectors.py $(ROOT)/model/ce_arith.py
	python3 gen_vectors.py --lanes $(LANES) --out $(OUT)/cases

engine: $(PACKAGE) $(if $(LANES),$(OUT)/cases/array_beats.hex)
	mkdir -p $(OUT)
	$(VERILATOR) $(FLAGS) --top-module tb_kalman_engine -Mdir $(OUT)/engine \
	  $(PACKAGE) tb_kalman_engine.sv $(ENGINE:%=$(RTL)/%.sv) $(MODELS)
	$(OUT)/engine/Vtb_kalman_engine +cases=$(CASES)

array: $(PACKAGE) $(if $(LANES),$(OUT)/cases/array_beats.hex)
	mkdir -p $(OUT)
	$(VERILATOR) $(FLAGS) --top-module tb_kalman_array -Mdir $(OUT)/array \
	  $(PACKAGE) tb_kalman_array.sv $(ARRAY:%=$(RTL)/%.sv) $(MODELS)
	$(OUT)/array/Vtb_kalman_array +cases=$(CASES)

vectors:
	python3 gen_vectors.py

clean:
	rm -rf $(BUILD)

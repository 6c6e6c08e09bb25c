KIT_DIR ?= build/kit
SYNTH_DIR ?= build/synth
RTL := $(wildcard rtl/*.sv)
LEVELS := ce_part ce_top
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

comma := ,
empty :=
space := $(empty) $(empty)

# KIT GRADE
$(KIT_DIR)/grade.tcl $(KIT_DIR)/grade.mk &: scripts/derive_grade.py
	python3 scripts/derive_grade.py --out $(KIT_DIR)

grade: $(KIT_DIR)/grade.tcl

# SYNTHESIS
$(SYNTH_DIR)/%/synth.v: tools/synth.tcl $(RTL) constraints/%.func.sdc constraints/grade.sdc constraints/drive.sdc $(KIT_DIR)/grade.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "\[FLOW-040\]" $(@D)/synth.log

synth-%: $(SYNTH_DIR)/%/synth.v ;

synth: $(LEVELS:%=synth-%)

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved folder with its inputs one below.
EQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(wildcard $(NLDM)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
EQ_LIBS += $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_256x32.lib
EQ_CLOCKS_ce_part := core_clk
EQ_CLOCKS_ce_top := core_clk rt_clk
EQ_BOXES_ce_top := --blackbox ce_part

# Two clocks leave the control rule nothing it can judge here. The crossings are checked by sign-off.
EQ_RULES_ce_top := control_rule: off

# Where the reference holds an x (a read past the end of an array, an undriven net), any netlist value passes there.
eq-%: $(SYNTH_DIR)/%/synth.v
	rm -rf $(SYNTH_DIR)/$*/eq
	mkdir -p $(SYNTH_DIR)/$*/eq/in
	gatesyn ref --top $* $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES_$*) -o $(SYNTH_DIR)/$*/eq/in/ref.v \
		--findings $(SYNTH_DIR)/$*/eq/ref.findings $(RTL) > $(SYNTH_DIR)/$*/eq/ref.log 2>&1
	cp $(SYNTH_DIR)/$*/synth.v $(SYNTH_DIR)/$*/eq/in/synth.v
	cp -r $(SYNTH_DIR)/$*/stages $(SYNTH_DIR)/$*/eq/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/synth.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$*'" \
		"verilog_design2_top: '$*'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$*/eq/ref.findings && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS_$*))]" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 4" \
		"budget_wall_s: 1500" \
		"report_json: report.json" \
		"log_file: eqcheck.log" \
		$(if $(EQ_RULES_$*),"$(EQ_RULES_$*)") > $(SYNTH_DIR)/$*/eq/job.yaml
	cd $$(realpath $(SYNTH_DIR)/$*/eq) && eqcheck --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	tail -1 $(SYNTH_DIR)/$*/eq/run.log

eq: $(LEVELS:%=eq-%)

.PHONY: grade synth eq
.SECONDARY: $(LEVELS:%=$(SYNTH_DIR)/%/synth.v)

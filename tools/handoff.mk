# HAND-OFF VIEWS
# Each level's routed layout with the views an integrator reads: the final database and its
# DEF, merged GDS, abstract LEF, a timing model a corner, the routed netlist, its SPEF, each
# mode's SDC written flat, the scan chain list, the trunk-layer report with its picture and
# the kit grade that the build used. The partition's views come from its own routed run.
# The top's are written the same way, one corner a session, so each model carries only its
# own corner's delays.

HANDOFF_DIR ?= build/handoff
VIEW_CORNERS = fast slow typical
TOP_VIEWS    = $(ORFS) $(TOP) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl VIEW_SOURCE=6_final
# The mode SDC is written with every corner's libraries and parasitics loaded, so that its
# reference register lies nearest the mean clock arrival at each of them
MODE_SDC     = RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_mode_sdc.tcl CORNERS='$(VIEW_CORNERS)'

# Every file that a level's folder must hold, none of them empty
handoff_files = $(1).odb $(1).def $(1).gds $(1).lef $(VIEW_CORNERS:%=$(1)_%.lib) $(1).v $(1).spef \
  $(1).func.sdc $(1).shift.sdc $(1).scan_chains.txt $(1).clock_layers.txt $(1)_clock_trunk.png grade.tcl grade.mk

# The trunk-layer report reads each level's DEF, the top's over the partition's abstract,
# and lists the trunk wires for the picture
TRUNK_LEVEL_ce_part = part
TRUNK_LEVEL_ce_top  = top
TRUNK_LEFS_ce_top   = $(PART_RESULTS)/ce_part.lef

.PHONY: handoff top-views-final

# The flow's run target pipes through tee and so never fails, so the old views go first and
# a session that writes nothing leaves a file missing for the check below
top-views-final:
	rm -f $(TOP_RESULTS)/ce_top.lef $(VIEW_CORNERS:%=$(TOP_RESULTS)/ce_top_%.lib)
	$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS) CORNERS=$(corner) RUN_LOG_NAME_STEM=views_$(corner) run &&) true

# $(1) level, $(2) its results folder, $(3) its configuration
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/6_final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(VIEW_CORNERS),cp $(2)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/ &&) true
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/scan_chains.txt $(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt
	$(foreach mode,func shift,$(ORFS) $(3) $(MODE_SDC) MODE_SDC_FILE=$(FLOW_ROOT)/constraints/$(1).$(mode).sdc \
	  MODE_SDC_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1).$(mode).sdc RUN_LOG_NAME_STEM=handoff_$(mode) run &&) true
	cp $(KIT_DIR)/grade.tcl $(KIT_DIR)/grade.mk $(HANDOFF_DIR)/$(1)/
	LAYOUT_DEF=$(2)/6_final.def LAYOUT_LEFS="$(TRUNK_LEFS_$(1))" CLOCK_LEVEL=$(TRUNK_LEVEL_$(1)) \
	  CLOCK_WIRES=$(HANDOFF_DIR)/$(1)/clock_wires.txt $(CLOCK_LAYERS) > $(HANDOFF_DIR)/$(1)/clock_layers.log \
	  || (grep -v "^\[INFO ODB" $(HANDOFF_DIR)/$(1)/clock_layers.log; exit 1)
	grep -v "^\[INFO ODB" $(HANDOFF_DIR)/$(1)/clock_layers.log > $(HANDOFF_DIR)/$(1)/$(1).clock_layers.txt
	cat $(HANDOFF_DIR)/$(1)/$(1).clock_layers.txt
	python3 scripts/clock_picture.py $(HANDOFF_DIR)/$(1)/clock_wires.txt $(HANDOFF_DIR)/$(1)/$(1)_clock_trunk.png \
	  --title "$(1) clock trunk$(if $(HANDOFF_RUN_$(1)),$(comma) run $(HANDOFF_RUN_$(1)))"
	rm $(HANDOFF_DIR)/$(1)/clock_layers.log $(HANDOFF_DIR)/$(1)/clock_wires.txt
	cd $(HANDOFF_DIR)/$(1) && for file in $(call handoff_files,$(1)); do \
	  test -s $$file || { echo "HANDOFF FAIL: $(1)/$$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS
endef

handoff: top-views-final
	rm -f $(HANDOFF_DIR)/derive_grade.py
	$(call handoff_level,ce_part,$(PART_RESULTS),$(PART))
	$(call handoff_level,ce_top,$(TOP_RESULTS),$(TOP))
	cp scripts/derive_grade.py $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/ce_part $(HANDOFF_DIR)/ce_top
	@echo "HANDOFF PASS: both levels in $(HANDOFF_DIR)"

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4
# has no scan twin, and the scan flops stay free for repair to size.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*'

PART         = DESIGN_CONFIG=$(FLOW_ROOT)/flow/ce_part/config.mk
TOP          = DESIGN_CONFIG=$(FLOW_ROOT)/flow/ce_top/config.mk
PART_RESULTS = $(FLOW_WORK)/results/asap7/ce_part/base
TOP_RESULTS  = $(FLOW_WORK)/results/asap7/ce_top/base

# Without -o on the copied netlist, every call would start again from synthesis.
KEEP_SYNTH = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

.PHONY: part-place part-views top-place flow-check flow-images

# openroad cannot read laypnr's databases, so placed layouts also go out as DEF
part-place:
	$(ORFS) $(PART) synth
	$(ORFS) $(PART) $(call KEEP_SYNTH,$(PART_RESULTS)) place
	$(ORFS) $(PART) 2_floorplan.odb.def 3_3_place_gp.odb.def 3_place.odb.def

# One session a corner, so each view carries its own corner's delays. The top starts
# from the placed partition until the partition is routed.
VIEW_SOURCE ?= 3_place
VIEWS = $(ORFS) $(PART) VIEW_SOURCE=$(VIEW_SOURCE) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl

part-views:
	$(VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast run
	$(VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow run
	$(VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run

top-place:
	$(ORFS) $(TOP) synth
	$(ORFS) $(TOP) $(call KEEP_SYNTH,$(TOP_RESULTS)) place
	$(ORFS) $(TOP) 2_floorplan.odb.def 3_3_place_gp.odb.def 3_place.odb.def

flow-check:
	scripts/check_floorplan.sh flow/ce_part/config.mk $(PART_RESULTS)/3_place.odb.def
	scripts/check_floorplan.sh flow/ce_top/config.mk $(TOP_RESULTS)/3_place.odb.def $(PART_RESULTS)/ce_part.lef

IMAGE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

flow-images:
	LAYOUT_DEF=$(PART_RESULTS)/3_place.odb.def LAYOUT_IMAGE=$(FLOW_WORK)/ce_part_place.png $(IMAGE)
	LAYOUT_DEF=$(TOP_RESULTS)/3_place.odb.def LAYOUT_IMAGE=$(FLOW_WORK)/ce_top_place.png \
	  LAYOUT_LEFS=$(PART_RESULTS)/ce_part.lef $(IMAGE)

# Legal placement, supplies and placed slack against signoff/pending. The flow's run target
# pipes through tee, so the verdict is read from the log.
PLACED_CHECK = RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run

placed-check:
	$(ORFS) $(PART) $(PLACED_CHECK)
	grep -q "PLACED PASS" $(FLOW_WORK)/logs/asap7/ce_part/base/check_placed.log
	$(ORFS) $(TOP) $(PLACED_CHECK)
	grep -q "PLACED PASS" $(FLOW_WORK)/logs/asap7/ce_top/base/check_placed.log

.PHONY: placed-check

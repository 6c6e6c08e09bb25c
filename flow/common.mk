export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts
export PLATFORM      = asap7
export SKIP_REPORT_METRICS = 1

# Derates, slew limits and layer rules of the long-life grade, derived from the kit
include $(PROJECT_ROOT)/build/kit/grade.mk

# LIBRARIES
# LVT comes first and gives the flops and clock buffers. RVT and SLVT serve repair.
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

SRAM_DIR             = $(FLOW_HOME)/platforms/asap7
export SRAM_LEFS     = $(SRAM_DIR)/lef/fakeram_256x64.lef \
                       $(SRAM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS     = $(SRAM_DIR)/lib/NLDM/fakeram_256x64.lib \
                       $(SRAM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Both corners are loaded so that repair sees setup at SS and hold at FF. The SRAMs
# have a typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_FAST_LIBS)

# The typical corner serves the partition's typical view and power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PART_TYPICAL_LIBS)

# FLOORPLAN
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/routing_layers.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/taps.tcl
export SCAN_SKIP_PATTERN    ?= *sync*.stage1*

# Taps every 25 um on alternate rows keep every cell within 12.5 um of a tap on
# both of its wells, well inside the kit's 30 um.
export TAP_DISTANCE          = 25

# ROUTING
# Clock nets may use the leaf layers, and their wires are estimated on the lowest trunk layer
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = $(word 1,$(GRADE_LEAF_LAYERS))
export CLOCK_TRUNK_LAYER     = $(word 1,$(GRADE_PART_TRUNK_LAYERS))
export ROUTING_ADJUSTMENT    = 0.25

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/slew_after_repair.tcl
# The hook also drives each clock net on the global routes to CLOCK_SLEW_MARGIN inside the
# clock transition limit. At the top, whose trunks rise to M7, routing added 3.7 ps to the worst
# net (50.9 to 54.6 ps), and a net driven to 45.0 ps there read 45.1 ps once routed (run r5),
# so the top keeps 4 ps; the partition sets its own margin
export CLOCK_SLEW_LIMIT      = $(GRADE_MAX_CLOCK_TRANSITION)
export CLOCK_SLEW_MARGIN     = 4
# A leaf still over it is cut where its sinks leave a gap of this many um, as a macro does
export CLOCK_SPLIT_GAP       = 10

# DETAILED ROUTE
# The slew limits are repaired once more on the extracted routed nets, to 5% inside the limit
# for the difference between the flow's extraction and sign-off's
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/slew_after_route.tcl
export ROUTED_SLEW_LIMIT     = $(GRADE_MAX_TRANSITION)
export ROUTED_SLEW_MARGIN    = 5

# PLACEMENT
# Timing-driven placement weights nets by slack but keeps none of the buffers that its repair
# passes plan while the cells are still heaped: at 60 ps they added 40,408 buffers to the
# partition. The resize stage buffers the spread placement for the limits instead, and setup
# repair follows it with sizing first: 79,322 cells placed in the partition instead of
# 102,155, and 58,786 at the top instead of 83,330 (runs/cells_b.rst).
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/setup_after_resize.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl

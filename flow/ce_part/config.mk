export DESIGN_NAME     = ce_part
export DESIGN_NICKNAME = ce_part
include $(dir $(DESIGN_CONFIG))../common.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ce_part/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/ce_part.func.sdc
export ADDITIONAL_LEFS     += $(SRAM_LEFS)
export ADDITIONAL_LIBS     += $(SRAM_LIBS)

# FLOORPLAN
# The utilization target counts cells and macros over the core at the final layout.
# Repair adds about half again to the scan netlist's cell area by the routed layout,
# mostly buffers for the 60 ps slew limit, then the clock tree and hold cells, and it
# adds more as the core grows. A growth of 50% gave 61.2% at run route_part_d.
# The shape is the first estimate's 175 by 155 um, and LANE_BAND is the least height
# between the two SRAM rows.
export CORE_UTIL_TARGET  = 62
export AREA_GROWTH       = 0.50
export CORE_ASPECT       = 1.13
export CORE_MARGIN       = 1.08
export LANE_BAND         = 40
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/size_core.tcl
# The core of the outline frozen with the RTL, from run route_part_e
export CORE_SIZE         = 211.95 187.92

# PINS
# Groups from south to north along the east edge, core_clk at the inner corner
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PIN_LAYER     = M4
export PIN_ORDER     = core_clk core_rst_n test_mode scan_* wr_prior_* tap_* bc_* wr_grid_*

# MACROS
# The channel in front of each SRAM pin edge holds the read register and about five
# hold buffers on every SRAM input.
export GRID_SRAM_PATTERN   ?= *grid*
export STATE_SRAM_PATTERN  ?= *state*
export MACRO_CHANNEL       = 8.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# ROUTING
export MAX_ROUTING_LAYER = $(word 2,$(GRADE_PART_ROUTING_LAYERS))

# PLACEMENT
export PLACE_DENSITY = 0.70

# Repair keeps 5% of the 60 ps slew limit in hand. Without it a few nets met the limit on
# estimated wires and missed it by a fraction of a ps once extracted.
export SLEW_MARGIN   = 5

# SCAN
# Chains are stitched by location once the cells have places, and each runs out from the
# east edge and back in a band of its own. Once the tree exists they are stitched again with
# the flops of each clock leaf in a row, so that shift paths see little skew and need few hold
# cells (SCAN_CLOCK_CHAINS counts the chains for that step, and stitches them as SCAN_CHAINS).
export SCAN_CHAINS           = 8
export SCAN_CLOCK_CHAINS     = core_clk:8
export SCAN_REORDER          = 1
export SCAN_COLUMN_WIDTH     = 5
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# CLOCK TREE
# The tree builder takes RVT buffers unless told, which cost 150 ps of insertion. Timing
# repair follows in the hook, once the SDC has been read again with the tree in place.
export CLOCK_PORT             = core_clk
export FLOW_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_BUFFERS          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS               = -max_skew 40 -buf_list {$(CLOCK_BUFFERS)}
# Hold is met with 8 ps in hand, since flat timing across the hierarchy reads it a few ps worse
export HOLD_SLACK_MARGIN      = 8
# Repair behind the tree keeps every clocked cell where the tree left it. Without this, its cell
# moves took two registers 22 um from their leaf buffer once the chains were stitched again,
# and their clock slew reached 52.5 ps against 45 (runs/cells_b.rst, trials pT and pU).
export CTS_FIRM_TREE          = 1
# In the partition routing came out below the global routes on the clock nets (worst pin 44.6 ps
# there, 40.5 ps routed, run r4), so its clock nets are driven to the limit itself. With 4 ps
# kept, nine drivers grew, the partition's views moved, and the top placed 7,358 more cells
# and routed 1.5 ps short of setup (run r7).
export CLOCK_SLEW_MARGIN      = 0

# GLOBAL ROUTE
export CLOCK_TRUNK_LAYERS   = $(GRADE_PART_TRUNK_LAYERS)
export CLOCK_LEAF_LAYERS    = $(GRADE_LEAF_LAYERS)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_routing.tcl

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

export DESIGN_NAME     = ce_top
export DESIGN_NICKNAME = ce_top
include $(dir $(DESIGN_CONFIG))../common.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ce_top/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/ce_top.func.sdc

# The partition enters as its abstract and one timing view a corner
PART_VIEWS              = $(WORK_HOME)/results/asap7/ce_part/base
export PART_SLOW_LIBS   = $(PART_VIEWS)/ce_part_slow.lib
export PART_FAST_LIBS   = $(PART_VIEWS)/ce_part_fast.lib
export PART_TYPICAL_LIBS = $(PART_VIEWS)/ce_part_typical.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS) $(PART_VIEWS)/ce_part.lef
export ADDITIONAL_LIBS += $(SRAM_LIBS) $(PART_SLOW_LIBS)

# FLOORPLAN
# The die is the four partitions around the spine, 1.3 to 1 unless the spine would be
# narrower than its minimum.
export DIE_ASPECT        = 1.3
export MIN_SPINE         = 70
export EDGE_CHANNEL      = 5.4
export CENTRE_CHANNEL    = 10.8
export MAX_CHANNEL       = 12
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/size_die.tcl

# PINS
# Each group is pattern:edge:layers, placed in this order nearest to the spine axis
# (north and south) or the centre channel (east and west), every second track.
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export PIN_SIDES     = core_clk:N:M7 s_axis_*:N:M5+M7 core_rst_n:N:M5+M7 \
                       m_axis_*:S:M5+M7 rt_*:W:M4+M6 scan_*:E:M4+M6 test_mode:E:M4+M6

# MACROS
# The soft SRAMs start SOFT_SRAM_OFFSET north of the centre line, which is left to the
# broadcast logic.
export PART_ORIENTATIONS   = R0 MY MX R180
export SOFT_SRAM_OFFSET    = 15
export MACRO_CHANNEL       = 8.0

# The platform's 10 um placement halo would take 20 um of the 83 um spine beside the
# partitions and close the channels beside the soft SRAMs, so the top keeps 2 um. The macro
# placer turns this halo into the soft blockages round every fixed macro.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# ROUTING
export MAX_ROUTING_LAYER = $(word 2,$(GRADE_TOP_ROUTING_LAYERS))

# PLACEMENT
# Repair, the tree and hold cells add about a third to the cell area that global placement
# spreads. At 0.70 the north end of the spine ended near 97% full, and legalization behind the
# tree then pushed registers far from their clock leaves.
export PLACE_DENSITY = 0.60

# Repair keeps 20% of the 60 ps slew limit in hand for what extraction adds. The partition's
# 5% left 234 pins of the long spine nets over the limit once the top was routed.
export SLEW_MARGIN   = 20

# Regions are set before the first global placement, so both passes keep to them. Each band
# holds only its own cells, so it is no taller than they need.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/regions.tcl
export SLOT_REGION_HEIGHT           = 2.16
export SOUTH_REGION_HEIGHT          = 7.56
export PRIOR_REGION_HEIGHT          = 24

# Setup repair after legalization, then the placement report
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# SCAN
# The top stitches chains 32 to 39 by location once the cells have places: seven on
# core_clk and the last for the rt_clk flops. The partitions' chains pass through the
# copies, as their own run listed them.
export SCAN_FIRST_CHAIN         = 32
export SCAN_CLOCK_CHAINS        = core_clk:7 rt_clk:1
export SCAN_COLUMN_WIDTH        = 5
export SCAN_PORT_BUFFER         = BUFx2_ASAP7_75t_L
export SCAN_OUTPUT_BESIDE_CHAIN = 1
export SCAN_PART_CHAINS         = $(PART_VIEWS)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL    = $(FLOW_SCRIPTS)/scan_stitch.tcl

# CLOCK TREE
# The tree builder balances the top's registers against the latest partition register of
# the views, which leaves the partitions' mean, and so the port budgets' reference, later
# than the top's own registers. After the tree, the hook delays the top's own branch against
# the partitions' mean insertion written beside each view, then runs the usual finish of the
# tree stage with timing repair.
export CLOCK_PORT             = core_clk rt_clk
export FLOW_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/partition_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_BUFFERS          = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# The tree's nets keep the plain width and spacing. With the builder's double spacing the
# router changed tracks beside crowded pins through short M4 jogs, which took trunk nets off
# their trunk layers.
export CTS_ARGS               = -max_skew 40 -apply_ndr none -buf_list {$(CLOCK_BUFFERS)}
export HOLD_SLACK_MARGIN      = 8
export CTS_FIRM_TREE          = 1
export SCAN_REORDER           = 1
# Repair buffers behind the tree keep two sites free on each side, so hold buffers spread out
export REPAIR_BUFFER_PADDING  = 2

# The repair's buffer removal leaves paths over 1 ns short at this level when timed in full,
# and the whole repair is then taken back. Its buffering pass put 15,512 buffers in at once for
# 14 endpoints 30 ps short behind the tree (trial r2), so the repair only sizes, swaps pins and
# threshold voltages and rebuilds logic; global route's repair closes what is left (trial tC).
# Behind the tree its setup moves shift no cells either (the named moves imply that), so that
# registers stay by their clock leaves.
export SKIP_BUFFER_REMOVAL    = 1
export SETUP_MOVE_SEQUENCE    = size,swap,vt_swap,remap

# ROUTED SLEW
# Sign-off's extraction read 60.76 ps at a soft-buffer register input at the end of a 76 um net
# that the flow's extraction put at 56.58 ps (trial tB6), so the top repairs to 10% inside the limit
export ROUTED_SLEW_MARGIN = 10

# GLOBAL ROUTE
# The common 25% of each layer held back left the band north of the soft SRAMs short of
# tracks (7,572 nets across 6,536), and the detours round it had repair buffer 25,000 nets.
# With 10% the top routes globally and in detail without violations. The floorplan stage
# reads this setting.
export ROUTING_ADJUSTMENT   = 0.10
export CLOCK_TRUNK_LAYERS   = $(GRADE_TOP_TRUNK_LAYERS)
export CLOCK_LEAF_LAYERS    = $(GRADE_LEAF_LAYERS)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_routing.tcl

# FINAL REPORT
# The partition's GDS is merged in place of its abstract
export ADDITIONAL_GDS        = $(PART_VIEWS)/6_final.gds
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# ---------------------------------------------------------------
# config.mk  ORFS settings for pbuf on ASAP7
# ---------------------------------------------------------------
# PBUF_ROOT and PBUF_BUILD come from the top Makefile.

export DESIGN_NAME     = pbuf
export DESIGN_NICKNAME = pbuf
export PLATFORM        = asap7

# ---------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------
export PBUF_MACROS     = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(foreach macro,$(PBUF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PBUF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(PBUF_ROOT)/flow/load_hook.tcl

# The platform bars scan flops and clock gates, which the design needs.
# DFFHQx4 has no scan twin. Override outranks the platform's later
# assignment of the same variable.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PBUF_BUILD)/synth/pbuf.v
export SDC_FILE            = $(PBUF_ROOT)/constraints/pbuf.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# The outline is fixed at what 46% utilization, an aspect of 0.708 and
# a 2 um margin gave the netlist of 19d8e53, so that a later netlist
# cannot move the bumps' feed points or the macros.
export DIE_AREA              = 0 0 279.845 199.298
export CORE_AREA             = 2.052 2.160 277.830 197.100
export MACRO_PLACEMENT_TCL   = $(PBUF_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export PBUF_CHANNEL_UM       = 16
export PBUF_TABLE_X          = 0.78
export PBUF_TABLE_CHANNEL_UM = 10
export PBUF_QUEUE_X          = 0.42
export PBUF_QUEUE_CHANNEL_UM = 8
export PRE_FLOORPLAN_TCL     = $(PBUF_ROOT)/flow/scan_swap.tcl
export PBUF_SCAN_EXCLUDE     = *.first_stage*
export PDN_TCL               = $(PBUF_ROOT)/flow/pdn.tcl
export PBUF_M5_WIDTH         = 0.504
export PBUF_M5_ROW_PITCH     = 5.4
export PBUF_M5_PITCH         = 3.24
export PBUF_M7_PITCH         = 5.4
export PBUF_M8_WIDTH         = 2.0
export PBUF_M9_WIDTH         = 2.0
export PBUF_M9_PITCH         = 6.4
export PBUF_QUEUE_M5_WIDTH   = 0.312
export PBUF_QUEUE_M5_PITCH   = 1.08
export PBUF_PAD_ROWS         = 8
export PBUF_PAD_WIDTH        = 0.160
export POST_PDN_TCL          = $(PBUF_ROOT)/flow/pdn_rows.tcl

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL   = $(PBUF_ROOT)/flow/pins.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PBUF_QUEUE_PIN_SPAN_UM = 30
export PBUF_CLOCK_CORNER_UM   = 12
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PBUF_ROOT)/flow/scan_stitch.tcl

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# clock_tree.tcl builds the trunks and trees itself, so the stage's own
# call only keeps them. The port budgets are read again after the tree,
# and clock_join.tcl repairs against them.
export PRE_CTS_TCL            = $(PBUF_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL           = $(PBUF_ROOT)/flow/clock_join.tcl
export CTS_ARGS               = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export PBUF_SDC               = $(PBUF_ROOT)/constraints/pbuf.sdc
export PBUF_TREE_SKEW_PS      = 40

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Times in ps. The SRAM inputs need 50 ps of hold, which their Liberty
# states; the margin covers the change from estimated to extracted wires.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# ---------------------------------------------------------------
# Power estimate
# ---------------------------------------------------------------
export PBUF_IR_ACTIVITY       = 0.2

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_DETAIL_ROUTE_TCL = $(PBUF_ROOT)/flow/route_repair.tcl

# =============================================================================
# config.mk  -  layout settings of dibang_rwv
# =============================================================================

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME     = dibang_rwv
export DESIGN_NICKNAME = dibang_rwv
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# The flow reads run-time copies of the SRAM Liberty with a corrected output
# capacitance limit.
SRAM_LIBS := $(PROJECT_DIR)/build/flow/lib
$(shell $(FLOW_SCRIPTS)/sram_libs.sh $(SRAM_LIBS))

export SDC_FILE              = $(PROJECT_DIR)/constraints/dibang_rwv.sdc
export RWV_SDC_FILE          = $(SDC_FILE)
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS        = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS               = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core of 5,906 sites by 500 rows (2,834.88 by 1,890.00 um, 1.50:1), sized
# from the clock-gated placement for 52% with cells and SRAMs over the core:
# 1.582 mm2 of cells as placed with scan and repair, and 1.201 mm2 of SRAM.
# The margins are whole sites and rows (10.08 and 11.34 um), so that the rows
# start exactly on the core edge.
export DIE_AREA  = 0 0 2855.04 1912.68
export CORE_AREA = 10.08 11.34 2844.96 1901.34

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl

export RWV_SRAM_COLUMN_INSET = 150
export RWV_SRAM_KEEPOUT      = 20
export RWV_SRAM_SIDE_HALO    = 5
export RWV_SRAM_PAIR_GAP     = 7.56

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_checks.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/regions_release.tcl

export RWV_SCAN_CHAINS = 16

export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export SKIP_REPORT_METRICS = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts.tcl
export RWV_CLOCK_TRUNK_CELL    = sg13g2_buf_16
export RWV_CLOCK_TRUNK_SEGMENT = 400
export CTS_CLUSTER_SIZE        = 8
export CTS_BUF_DISTANCE        = 100
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/post_cts.tcl
export RWV_SRAM_CLOCK_LEAD     = 0.25

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------
# The repairs after the clock tree and after global routing read these, and
# so does the floorplan's setup repair, where ideal clocks and wire load
# models make any margin moot. Against sign-off's extraction, the estimates of
# those stages read near-critical logic up to 0.28 ns better at the 95th
# percentile, and hold at the SRAM pins up to 0.14 ns better, so each margin
# covers the larger figure of the two stages.
export SETUP_SLACK_MARGIN      = 0.30
export HOLD_SLACK_MARGIN       = 0.15

# The repair on the routed database times the final extraction, which reads
# near-critical logic 0.244 ns better than sign-off at the 95th percentile,
# and hold at the SRAM pins up to 0.052 ns better.
export RWV_ROUTED_SETUP_MARGIN = 0.25
export RWV_ROUTED_HOLD_MARGIN  = 0.06

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export MAKE_TRACKS                  = $(FLOW_SCRIPTS)/tracks.tcl
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------
# Decap cells break the kit's rule M1.b, so rows are filled with plain filler.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL             = 1
export PRE_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/fill.tcl

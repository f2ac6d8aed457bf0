# ============================================================================
# config.mk   fpa_tile flow settings
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = fpa_tile
export DESIGN_NICKNAME      = fpa_tile
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/fpa_tile/synth.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/flow/fpa_tile.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first: it gives the flops, the clock buffers and the ties.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES)

# The platform bars the scan flops and clock gates. They stay usable here,
# and DFFHQx4, which has no scan twin, is barred instead.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A speed grade's settings include these with LAYOUT_LEVEL set to its own level
LAYOUT_LEVEL ?= fpa_tile
-include $(BUILD_DIR)/$(LAYOUT_LEVEL)/floorplan/floorplan.mk

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn_tile.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT      = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5. The tree's cells and skew limit come
# with the layout make include.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(PROJECT_DIR)/flow/cts_repair.tcl
export CLOSING_SDC_FILE     = $(PROJECT_DIR)/flow/fpa_tile.sdc

# Hold inside the tile reads a few ps worse under the top's flat timing
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Decap cells laid after routing can break spacing to the wires
export FILL_CELLS           = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES            = 4
export SKIP_REPORT_METRICS  = 1

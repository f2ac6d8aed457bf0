# ============================================================================
# config.mk   ithaca_fpa flow settings
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
TILE_VIEWS  ?= $(BUILD_DIR)/fpa_tile
RAM_DIR      = $(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = ithaca_fpa
export DESIGN_NICKNAME      = ithaca_fpa
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/ithaca_fpa/synth.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/flow/ithaca_fpa.sdc

# ----------------------------------------------------------------------------
# Libraries, macros and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast

MACRO_LIBS                  = $(RAM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                              $(RAM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS      = $(TILE_VIEWS)/fpa_tile.lef \
                              $(RAM_DIR)/lef/fakeram7_256x256.lef \
                              $(RAM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(MACRO_LIBS) $(TILE_VIEWS)/fpa_tile_slow.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/fpa_tile_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TILE_VIEWS)/fpa_tile_fast.lib

# The SRAMs have no layout in the kit and stay empty in the GDS
export ADDITIONAL_GDS       = $(TILE_VIEWS)/final.gds

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the L polygon. Tiles and SRAMs are placed and fixed by the
# generated floorplan, so the macro placer finds none left to place.
# A speed grade's settings include these with LAYOUT_LEVEL set to its own level
LAYOUT_LEVEL ?= ithaca_fpa
-include $(BUILD_DIR)/$(LAYOUT_LEVEL)/floorplan/floorplan.mk

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn_top.tcl
export POST_PDN_TCL         = $(PROJECT_DIR)/flow/pdn_post.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT      = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# Buffers that repair puts inside a fence are legalized inside it
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/fence_buffers.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree is balanced to the tiles' clock pins with their insertion delay,
# with clock wires estimated on M5. The SRAM clock pins are taken off before
# it is built and hung on it after. The tree's cells and skew limit come
# with the layout make include.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl
export PRE_CTS_TCL          = $(PROJECT_DIR)/flow/sram_clock_detach.tcl
export POST_CTS_TCL         = $(PROJECT_DIR)/flow/cts_top.tcl
export SRAM_CLOCK_LEVELS_UP = 2
export SKIP_CTS_REPAIR_TIMING = 1
export CLOSING_SDC_FILE     = $(PROJECT_DIR)/flow/ithaca_fpa.sdc
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10

# The routed-database ECO repairs the top's hold at the fast corner to 8 ps.
# On the 888 ps top of run 22 sign-off read a relay B path into a tile's
# bc_mass at -0.1 ps where the stage's own timing read 3.8 ps at worst.
export ECO_HOLD_MARGIN      = 8

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/fastroute_top.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Decap cells laid after routing can break spacing to the wires
export FILL_CELLS           = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES            = 4
export SKIP_REPORT_METRICS  = 1

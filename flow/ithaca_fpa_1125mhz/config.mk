# ============================================================================
# config.mk   ithaca_fpa flow settings of the 1.125 GHz grade
# ============================================================================

# The grade takes release 1.1's settings and changes only those below. Its
# period comes in CLK_PERIOD_PS, which the SDC reads, and its tiles are the
# grade's own.
LAYOUT_LEVEL := ithaca_fpa_1125mhz
TILE_VIEWS    = $(BUILD_DIR)/fpa_tile_1125mhz
include $(dir $(lastword $(MAKEFILE_LIST)))../ithaca_fpa/config.mk

# ============================================================================
# config.mk   fpa_tile flow settings of the 1.125 GHz grade
# ============================================================================

# The grade takes release 1.1's settings and changes only those below. Its
# period comes in CLK_PERIOD_PS, which the SDC reads.
LAYOUT_LEVEL := fpa_tile_1125mhz
include $(dir $(lastword $(MAKEFILE_LIST)))../fpa_tile/config.mk

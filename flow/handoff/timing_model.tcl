# ============================================================================
# timing_model.tcl   Liberty view of a routed level at one corner
# ============================================================================

# One corner is loaded in each session. With several, the fast view would
# take the slow clock-to-output.
foreach library $::env(HANDOFF_LIBS_$::env(HANDOFF_CORNER)) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# The model carries the tree's insertion delay from the clock port
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(HANDOFF_LIBERTY_$::env(HANDOFF_CORNER))

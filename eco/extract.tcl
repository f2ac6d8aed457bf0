# ============================================================================
# extract.tcl   Parasitics of the ECO database
# ============================================================================

read_db $::env(LAYOUT_ODB)

# Extraction
# The kit has one set of rules, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_SPEF)

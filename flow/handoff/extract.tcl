# ============================================================================
# extract.tcl   Routed parasitics of one level
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The technology LEF gives the cut layers no resistance. They take the
# platform's via values, which are in kohm.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $channel

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)

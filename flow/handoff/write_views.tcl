# ============================================================================
# write_views.tcl   Netlists and abstract of a routed level
# ============================================================================

read_db $::env(HANDOFF_ODB)

# Fill, tap and other cells without a signal pin stay out of both netlists
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap terminal [$master getMTerms] {
      expr {[$terminal getSigType] in {POWER GROUND} ? [continue] : [$terminal getName]}
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_POWER_NETLIST)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

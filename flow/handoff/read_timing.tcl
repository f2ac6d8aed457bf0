# ============================================================================
# read_timing.tcl   Hand-off timing read back at one corner
# ============================================================================

foreach library $::env(HANDOFF_LIBS_$::env(HANDOFF_CORNER)) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics is allowed only where its net has no load,
# as on a spare output. Any other is a net missing from the SPEF.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet [list $name]]
  if {$driver eq ""} {
    set driver [get_ports -quiet [list $name]]
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    puts "net without parasitics: $name drives [llength $loads] pins"
    incr missing
  }
}
puts "unannotated_loaded_drivers $missing"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts "setup_slack_ns [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "hold_slack_ns [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# ============================================================================
# failing_paths.tcl   Failing endpoints of a layout at one corner
# ============================================================================

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# ----------------------------------------------------------------------------
# Worst path of each failing endpoint
# ----------------------------------------------------------------------------

set limit  [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 100000}]
set margin [expr {[info exists ::env(SLACK_MARGIN_PS)] ? $::env(SLACK_MARGIN_PS) : 0.0}]
set out [open $::env(PATHS_OUT) w]
puts $out "check\tslack_ps\tstartpoint\tendpoint"
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $out "$check\t[format %.1f $slack]\t$start\t$end"
  }
}
close $out

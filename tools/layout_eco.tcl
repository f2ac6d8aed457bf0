# ============================================================================
# layout_eco.tcl   laypnr ECO stage on the routed database
# ============================================================================

# Runs after detailed routing and fill cells, on 5_route.odb, at every
# build, once for each corner with that corner's libraries alone and the
# project's own SDC, as sign-off times them. The flow's two-corner session
# with its written SDC read hold 20 ps worse and setup 30 ps better than
# sign-off on the tile. Pass slow repairs setup and hold at the slow
# corner, pass fast repairs hold to 3 ps at the fast one, and pass check
# reads the slow corner again after the hold repair. Each pass reports its
# figures before and after. The database before the stage is kept as
# 5_3_pre_eco.odb.

set eco_pass    $::env(ECO_PASS)
set eco_corner  [expr {$eco_pass eq "fast" ? "fast" : "slow"}]
set eco_rules   $::env(RCX_RULES)
set hold_margin 3.0

foreach lib $::env([string toupper $eco_corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_slack {corner} {
  extract_parasitics -ext_model_file $::eco_rules -for_timing
  return [list \
    [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
    [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
}

proc eco_report {pass when figures} {
  lassign $figures setup hold
  utl::info FLW 70 "ECO $pass $when: worst setup slack $setup ps, worst hold slack $hold ps."
}

if {$eco_pass eq "slow"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_3_pre_eco.odb
}

set before [eco_slack $eco_corner]
eco_report $eco_pass before $before
lassign $before setup hold

# Repairs of this pass
set repair {}
if {$eco_pass eq "slow" && ($setup < 0 || $hold < 0)} {
  set repair [list -setup_margin 0 -hold_margin 0]
} elseif {$eco_pass eq "fast" && $hold < $hold_margin} {
  set repair [list -hold_margin $hold_margin -setup_margin 0]
}

if {$eco_pass eq "check"} {
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 74 "ECO: the slow corner misses after the hold repair (setup $setup ps, hold $hold ps)."
  }
  utl::info FLW 73 "ECO stage done."
} elseif {[llength $repair] == 0} {
  utl::info FLW 71 "ECO $eco_pass: nothing to repair; the routed database is kept as it is."
} else {
  remove_fillers
  repair_routed_timing {*}$repair -extract_args [list -ext_model_file $eco_rules]
  filler_placement $::env(FILL_CELLS)
  check_placement
  eco_report $eco_pass after [eco_slack $eco_corner]
  write_db $::env(RESULTS_DIR)/5_route.odb
}

utl::info FLW 75 "ECO pass $eco_pass done."

# ============================================================================
# layout_eco.tcl   laypnr ECO stage on the routed database
# ============================================================================

# Runs after detailed routing and fill cells, on 5_route.odb, at every
# build, once for each corner with that corner's libraries alone and the
# project's own SDC, as sign-off times them. The flow's two-corner session
# with its written SDC read hold 20 ps worse and setup 30 ps better than
# sign-off on the tile. Pass slow repairs setup and hold at the slow
# corner, pass fast repairs hold at the fast one to ECO_HOLD_MARGIN ps (3 ps
# unless the level's settings give another), and pass check
# reads the slow corner again after the hold repair and mends pins that
# the hold buffers put over the slew or capacitance limit. Each pass reports its
# figures before and after; the slow pass also repairs pins over the slew
# and capacitance limits. The database before the stage is kept as
# 5_3_pre_eco.odb.

set eco_pass    $::env(ECO_PASS)
set eco_corner  [expr {$eco_pass eq "fast" ? "fast" : "slow"}]
set eco_rules   $::env(RCX_RULES)
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]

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
    [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

proc eco_report {pass when figures} {
  lassign $figures setup hold slews caps
  utl::info FLW 70 "ECO $pass $when: worst setup slack $setup ps, worst hold slack $hold ps, $slews pins over the slew limit, $caps over the capacitance limit."
}

if {$eco_pass eq "slow"} {
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_3_pre_eco.odb
}

set before [eco_slack $eco_corner]
eco_report $eco_pass before $before
lassign $before setup hold slews caps

# Repairs of this pass
set repair {}
if {$eco_pass eq "slow" && ($setup < 0 || $hold < 0 || $slews > 0 || $caps > 0)} {
  set repair [list -setup_margin 0 -hold_margin 0]
} elseif {$eco_pass eq "fast" && $hold < $hold_margin} {
  set repair [list -hold_margin $hold_margin -setup_margin 0]
}

proc eco_repair {pass corner repair} {
  remove_fillers
  repair_routed_timing {*}$repair -extract_args [list -ext_model_file $::eco_rules]
  filler_placement $::env(FILL_CELLS)
  check_placement
  set after [eco_slack $corner]
  eco_report $pass after $after
  write_db $::env(RESULTS_DIR)/5_route.odb
  return $after
}

if {$eco_pass eq "check"} {
  # Hold buffers of the fast pass can break the slew limit at the slow
  # corner; those are repaired here without new hold repair.
  if {$slews > 0 || $caps > 0} {
    lassign [eco_repair $eco_pass $eco_corner [list -setup_margin 0 -skip_hold]] setup hold slews caps
  }
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 74 "ECO: the slow corner misses after the hold repair (setup $setup ps, hold $hold ps)."
  }
  if {$slews > 0 || $caps > 0} {
    utl::warn FLW 76 "ECO: $slews pins over the slew limit and $caps over the capacitance limit remain at the slow corner."
  }
  utl::info FLW 73 "ECO stage done."
} elseif {[llength $repair] == 0} {
  utl::info FLW 71 "ECO $eco_pass: nothing to repair; the routed database is kept as it is."
} else {
  eco_repair $eco_pass $eco_corner $repair
}

utl::info FLW 75 "ECO pass $eco_pass done."

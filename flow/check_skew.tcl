# ============================================================================
# check_skew.tcl   Clock skew through the hierarchy at every register
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
puts [format "SKEW %-5s clk period %.1f ps" $corner [get_property [get_clocks clk] period]]

set max_skew 100.0

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

# Registers only: the SRAMs' clock pins are timed by the sign-off check of
# the top, and the clock gates are not registers.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_property $pin instance]
  if {![string match {*DFF*} [get_property $inst ref_name]] && ![string match {SDF*} [get_property $inst ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  if {[regexp {^(g_arm_tiles\[\d+\]\.g_tile\[\d+\]\.u_tile)/} $name -> tile]} {
    set group $tile
  } else {
    set group top
  }
  dict lappend arrivals [list $clock $group] [get_property $pin arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Spread by clock, level and tile
# ----------------------------------------------------------------------------

set failures 0
set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock $clocks {
  set early ""
  set late ""
  set count 0
  puts [format "%-10s %-40s %7s %9s %9s %8s" clock group flops "early ps" "late ps" "spread"]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key key_clock group
    if {$key_clock ne $clock} {
      continue
    }
    set values [dict get $arrivals $key]
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%-10s %-40s %7d %9.1f %9.1f %8.1f" $clock $group [llength $values] $low $high [expr {$high - $low}]]
    if {$early eq "" || $low < $early} {
      set early $low
    }
    if {$late eq "" || $high > $late} {
      set late $high
    }
    incr count [llength $values]
  }
  set skew [expr {$late - $early}]
  puts [format "SKEW %-5s %-10s %6d registers  arrival %7.1f to %7.1f ps  skew %6.1f ps (limit %.0f)" \
          $corner $clock $count $early $late $skew $max_skew]
  if {$skew > $max_skew} {
    incr failures
  }
}

if {[dict size $arrivals] == 0} {
  puts "SKEW FAIL: no register clock pins found"
} elseif {$failures} {
  puts "SKEW FAIL: $failures clocks over $max_skew ps"
} else {
  puts "SKEW PASS"
}

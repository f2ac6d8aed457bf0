# ============================================================================
# flat_timing.tcl   Broadcast and stall paths timed flat into the tiles
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
puts [format "FLAT %-5s clk period %.1f ps" $corner [get_property [get_clocks clk] period]]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Registers of the broadcast tree
# ----------------------------------------------------------------------------

set roots    [get_cells {root_stall$* root_reset$* u_sequencer.bus_* u_result_hub.drain$*}]
set relays_a [get_cells {g_arm*.u_relay_a.*}]
set relays_b [get_cells {g_arm*.g_group*.u_relay_b.*}]
puts "registers: [llength $roots] root, [llength $relays_a] relay A, [llength $relays_b] relay B, [llength $tiles] tiles"
if {[llength $roots] == 0 || [llength $relays_a] == 0 || [llength $relays_b] == 0} {
  error "flat_timing: a stage of the broadcast tree has no registers"
}

# ----------------------------------------------------------------------------
# Slack and arrival of each hop
# ----------------------------------------------------------------------------

# Worst slack, path count and the spread of data arrival over the endpoints.
# The arrival is the endpoint pin's own, which is this hop's, since every
# register of the tree takes its data from one register of the stage before.
proc hop {name delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set early ""
  set late ""
  foreach end $ends {
    set slack [get_property $end slack]
    set arrival [get_property [get_property $end endpoint] arrival_$delay]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      incr ::unread
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  if {$worst eq ""} {
    puts [format "HOP %-5s %-34s %-5s no timed paths" $::corner $name $delay]
    return 0
  }
  if {$worst < 0} {
    incr ::violations
  }
  puts [format "HOP %-5s %-34s %-5s paths %5d  worst slack %8.1f ps  arrival %7.1f to %7.1f ps  spread %6.1f ps" \
          $::corner $name $delay [llength $ends] $worst $early $late [expr {$late - $early}]]
  return 1
}

set missing    0
set unread     0
set violations 0
foreach delay {max min} {
  foreach arm {0 1} {
    set relay_a [get_cells "g_arm\\\[$arm\\\].u_relay_a.*"]
    incr missing [expr {![hop "root -> relay A $arm" $delay -from $roots -to $relay_a]}]
  }
  foreach group $relays_b {
    regexp {^g_arm\[(\d+)\]\.g_group\[(\d+)\]} [get_full_name $group] -> arm index
    set name "$arm.$index"
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set relay_a [get_cells "g_arm\\\[$arm\\\].u_relay_a.*"]
    set relay_b [get_cells "g_arm\\\[$arm\\\].g_group\\\[$index\\\].u_relay_b.*"]
    incr missing [expr {![hop "relay A $arm -> relay B $name" $delay -from $relay_a -to $relay_b]}]
  }
  unset seen

  # Into each tile's input registers through its bc_* pins
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    regexp {g_arm_tiles\[(\d+)\]\.g_tile\[(\d+)\]} $tile_name -> arm position
    set pins [get_pins -of_objects $tile -filter "direction == input"]
    set bus_pins {}
    foreach pin $pins {
      if {[string match bc_* [get_name $pin]]} {
        lappend bus_pins $pin
      }
    }
    incr missing [expr {![hop "relay B -> tile $arm.$position" $delay -from $relays_b -through $bus_pins]}]
  }
}

# Whole-tree summary by the tool
report_checks -from $roots -to $relays_a -path_delay max -format summary
report_checks -from $relays_b -to [all_registers] -path_delay min -group_path_count 3 -format summary

if {$missing || $unread} {
  puts "FLAT TIMING FAIL: $missing hops without paths, $unread endpoints unread"
} elseif {$violations} {
  puts "FLAT TIMING FAIL: $violations hops with negative slack"
} else {
  puts "FLAT TIMING PASS"
}

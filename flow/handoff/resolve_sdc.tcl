# ============================================================================
# resolve_sdc.tcl   Standalone SDC of one mode from the routed level
# ============================================================================

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# ----------------------------------------------------------------------------
# Commands written out
# ----------------------------------------------------------------------------

# Every command of the project SDC must be one of these, a query or plain
# Tcl, so that no constraint is dropped on the way out.
set constraint_commands {
  create_clock create_generated_clock group_path set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_clock_sense
  set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
  set_input_transition set_load set_max_capacitance set_max_fanout
  set_max_transition set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_registers all_clocks
}
set tcl_commands {
  set if else elseif for foreach while incr expr lappend list llength lindex
  lrange concat string format puts source info return
}

set sdc_file $::env(HANDOFF_SDC)
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*(?:\}\s*(?:else(?:if)?)?\s*)?([A-Za-z_][A-Za-z_0-9:]*)} $line -> word]} {
    continue
  }
  if {$word ni [concat $constraint_commands $query_commands $tcl_commands]} {
    error "$sdc_file: '$word' is not a command that the standalone SDC can carry"
  }
}

# ----------------------------------------------------------------------------
# Object rendering
# ----------------------------------------------------------------------------

set written {}
set queries [dict create]

proc object_query {object} {
  switch [sta::object_type $object] {
    Port        { return get_ports }
    Pin         { return get_pins }
    Instance    { return get_cells }
    Net         { return get_nets }
    Clock       { return get_clocks }
    LibertyCell { return get_lib_cells }
    LibertyPort { return get_lib_pins }
  }
  error "no query for [sta::object_type $object]"
}

proc is_object_list {word} {
  if {$word eq "" || [catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
      return 0
    }
  }
  return 1
}

proc render_word {word} {
  if {[dict exists $::queries $word]} {
    return "\[[dict get $::queries $word]\]"
  }
  if {[is_object_list $word]} {
    set groups [dict create]
    foreach object $word {
      if {[sta::object_type $object] eq "Pin" && [$object is_top_level_port]} {
        dict lappend groups get_ports [get_full_name $object]
      } else {
        dict lappend groups [object_query $object] [get_full_name $object]
      }
    }
    set parts {}
    dict for {query names} $groups {
      lappend parts "\[$query [list [join [lsort -unique $names] " "]]\]"
    }
    return [join $parts " "]
  }
  if {[string is integer -strict $word]} {
    return $word
  }
  if {[string is double -strict $word]} {
    return [expr {round($word * 1e6) / 1e6}]
  }
  return [list $word]
}

# OpenSTA reads the calling frames as lists, so the real commands are called
# through a plain list. Queries keep their own text, so that a wide match stays one short line
foreach command $query_commands {
  rename $command ::handoff_real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set command [linsert $args 0 ::handoff_real_COMMAND]
    set found [uplevel 1 $command]
    if {$found ne ""} {
      dict set ::queries $found [string trim "COMMAND [join [lmap word $args { render_word $word }] " "]"]
    }
    return $found
  }]
}

foreach command $constraint_commands {
  rename $command ::handoff_real_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::written [string trim "COMMAND [join [lmap word $args { render_word $word }] " "]"]
    set command [linsert $args 0 ::handoff_real_COMMAND]
    uplevel 1 $command
  }]
}

# ----------------------------------------------------------------------------
# Project SDC
# ----------------------------------------------------------------------------

set mode $::env(HANDOFF_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  puts $::errorInfo
  exit 1
}

# ----------------------------------------------------------------------------
# Mean clock arrival at each corner
# ----------------------------------------------------------------------------

set arrivals {}
foreach name [lsort [lmap clock [::handoff_real_all_clocks] { get_name $clock }]] {
  set times [lmap corner $corners { format "%s %.1f" $corner [mean_clock_arrival $name $corner] }]
  lappend arrivals "#   $name: [join $times {, }] ps"
}

# ----------------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------------

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# [string repeat = 76]"
puts $channel "# [file tail $::env(HANDOFF_OUT)]   $::env(HANDOFF_DESIGN) constraints, mode $mode, standalone"
puts $channel "# [string repeat = 76]"
puts $channel ""
puts $channel "# Generated by flow/handoff/resolve_sdc.tcl from [file tail $sdc_file] and the"
puts $channel "# routed layout. Times are in ps and loads in fF, the units of the ASAP7"
puts $channel "# Liberty. Port delays count from the clock at the register named by"
puts $channel "# -reference_pin, the one nearest the mean arrival of its tree, which is:"
foreach line $arrivals {
  puts $channel $line
}
puts $channel ""
foreach line $written {
  puts $channel $line
}
puts $channel ""
puts $channel "# Clock trees are built"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "wrote [llength $written] commands to $::env(HANDOFF_OUT)"

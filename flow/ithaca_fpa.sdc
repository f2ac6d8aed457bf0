# ============================================================================
# ithaca_fpa.sdc   Top-level constraints, functional and scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Release 1.1 runs the compute clock at 941 ps. A speed grade gives its own
# functional period in CLK_PERIOD_PS, as a Tcl or environment variable.
set func_period 941.0
if {[info exists ::CLK_PERIOD_PS]} {
  set func_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set func_period $::env(CLK_PERIOD_PS)
}

if {$mode eq "shift"} {
  set clk_period  10000.0
  set ring_period 10000.0
} else {
  set clk_period  $func_period
  set ring_period 20000.0
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock ring_clk
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Scan enable is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Scan enable is held low in functional use
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have typical views only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# In shift mode every port takes 30% of the shift period outside. In
# functional mode the scan ports take 10% of their chain's clock period,
# since they only need a bound there and run the length of the die.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_share   0.30
if {$mode eq "func"} {
  set scan_share 0.10
}
if {$mode eq "shift"} {
  set write_delay  [expr {$scan_share * $clk_period}]
  set result_delay [expr {$scan_share * $clk_period}]
  set ring_delay   [expr {$scan_share * $ring_period}]
} else {
  set write_delay  360.0
  set result_delay 400.0
  set ring_delay   10000.0
}
set scan_delay      [expr {$scan_share * $clk_period}]
set ring_scan_delay [expr {$scan_share * $ring_period}]

# Write stream
set write_inputs  [get_ports {wr_valid wr_data[*] wr_last}]
set write_outputs [get_ports wr_ready]
set_input_delay  {*}$outside -max $write_delay $write_inputs
set_input_delay  {*}$outside -min 0            $write_inputs
set_output_delay {*}$outside -max $write_delay $write_outputs
set_output_delay {*}$outside -min 0            $write_outputs

# Result stream
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay  {*}$outside -max $result_delay $result_inputs
set_input_delay  {*}$outside -min 0             $result_inputs
set_output_delay {*}$outside -max $result_delay $result_outputs
set_output_delay {*}$outside -min 0             $result_outputs

# Ring
set ring_inputs  [get_ports {ring_in ring_shift ring_update}]
set ring_outputs [get_ports ring_out]
set_input_delay  {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_outside -min 0           $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0           $ring_outputs

# Scan: the highest chain holds the ring_clk flops, every other one clk flops
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set scan_inputs  [list [get_ports scan_en]]
set scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input  [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]
set_input_delay  {*}$outside      -max $scan_delay      $scan_inputs
set_input_delay  {*}$outside      -min 0                $scan_inputs
set_output_delay {*}$outside      -max $scan_delay      $scan_outputs
set_output_delay {*}$outside      -min 0                $scan_outputs
set_input_delay  {*}$ring_outside -max $ring_scan_delay $ring_scan_input
set_input_delay  {*}$ring_outside -min 0                $ring_scan_input
set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_output
set_output_delay {*}$ring_outside -min 0                $ring_scan_output

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and meets only the first stage of its synchronizer,
# so it is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and meets only the first stage of its
# synchronizer, so it is bounded to one ring_clk period and has no hold check.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set ring_registers [all_registers -clock ring_clk]
set clk_registers  [all_registers -clock clk]

# The request and the name of the latest shadow change at the same ring_clk
# edge and reach clk through two-flop synchronizers of their own. The bound
# of one clk period lets each first stage take the change at the first or
# the second clk edge after it, so the two resolve at most one clk edge
# apart, and the copy on a request waits one clk edge after the synchronized
# request for the name to cross. A request that waits while rst_n is low is
# copied at the second clk edge after reset: a name changed while rst_n was
# low is taken by its first stage no later than the edge after the one at
# which the reset synchronizer takes rst_n high, and has crossed by the
# first edge after reset. The shadow that the synchronized name gives
# was written at the edge that changed the name and is not written again
# for 8 or more ring_clk cycles, and the same bound keeps it settled before
# the holding register copies it. There is no hold check across the
# crossing.
set_max_delay -ignore_clock_latency $clk_period -from $ring_registers -to $clk_registers
set_false_path -hold -from $ring_registers -to $clk_registers

# The acknowledges of shadows a and b reach ring_clk through two-flop
# synchronizers of their own, and only that of the shadow written last ends
# a request. The bound of one clk period keeps each well inside a ring_clk
# cycle, and there is no hold check across the crossing.
set_max_delay -ignore_clock_latency $clk_period -from $clk_registers -to $ring_registers
set_false_path -hold -from $clk_registers -to $ring_registers

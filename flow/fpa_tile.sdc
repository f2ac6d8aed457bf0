# ============================================================================
# fpa_tile.sdc   Force tile constraints, functional and scan shift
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

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

# Release 1.1 runs the compute clock at 941 ps. A speed grade gives its own
# functional period in CLK_PERIOD_PS, as a Tcl or environment variable.
set func_period 941.0
if {[info exists ::CLK_PERIOD_PS]} {
  set func_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set func_period $::env(CLK_PERIOD_PS)
}

if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period $func_period
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Inputs land in registers at the pins and outputs leave from registers, so
# the top gets 55% of the period outside for inputs and 45% for outputs.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set input_share  0.55
set output_share 0.45
set input_delay  [expr {$input_share * $clk_period}]
set output_delay [expr {$output_share * $clk_period}]

# Broadcast bus and tile number
set bus_inputs [get_ports {bc_rst bc_stall bc_op[*] bc_tile[*] bc_slot bc_index[*] bc_drain bc_pos[*] bc_vel[*] bc_mass[*] tile_id[*]}]
set_input_delay {*}$outside -max $input_delay $bus_inputs
set_input_delay {*}$outside -min 0            $bus_inputs

# Result chain
set chain_inputs  [get_ports {chain_in_valid chain_in_data[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_data[*]}]
set_input_delay  {*}$outside -max $input_delay  $chain_inputs
set_input_delay  {*}$outside -min 0             $chain_inputs
set_output_delay {*}$outside -max $output_delay $chain_outputs
set_output_delay {*}$outside -min 0             $chain_outputs

# Scan ports take the same shares as the other pins in both modes, which
# leaves room for the top's 30% outside and its wiring to the tile.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $input_delay  $scan_inputs
set_input_delay  {*}$outside -min 0             $scan_inputs
set_output_delay {*}$outside -max $output_delay $scan_outputs
set_output_delay {*}$outside -min 0             $scan_outputs

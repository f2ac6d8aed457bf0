# ============================================================================
# synth.tcl   gatesyn synthesis of one level
# ============================================================================

# Words: top module, output folder, thread count, then the RTL files.
# A top that holds fpa_tile reads it as a black box.
lassign $argv top out_dir threads
set sources [lrange $argv 3 end]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Weak cells that the layout flow bars too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flip-flops are plain rising-edge DFFHQN, which the layout swaps for their
# SDFH scan twins. DFFHQx4 has no twin, and SLVT flip-flops stay out.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* DFF*_ASAP7_75t_SL}

# SLVT counts as leakier by this share, which keeps it to the latest paths.
# Layout loses time that the estimate does not see, so paths get a further
# 5% late derate here.
# A speed grade may replace these figures in SYNTH_FIGURES.
set figures {leak_price 0.25 derate 0.05}
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set figures $::env(SYNTH_FIGURES)
}
set_layout_estimate -figures $figures

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across

if {$top eq "fpa_tile"} {
  read_rtl -top $top $sources
} else {
  read_rtl -top $top -blackbox fpa_tile $sources
}

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff flow/$top.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                   > $out_dir/synth_results.txt
report_estimate -path_count 4    > $out_dir/synth_estimate.txt
report_cell_usage                > $out_dir/synth_cells.txt
report_checks -path_count 20     > $out_dir/synth_paths.txt

# Cells, flip-flops and SLVT cells under each instance, black boxes aside
proc write_instance_counts {file} {
  set counts [dict create {} {0 0 0}]
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {$master eq "fpa_tile"} continue
    set flop [string match DFF* $master]
    set slvt [string match *_ASAP7_75t_SL $master]
    set path {}
    set parts [lrange [split [get_full_name $cell] /] 0 end-1]
    foreach prefix [concat [list {}] $parts] {
      set path [string trimleft "$path/$prefix" /]
      if {![dict exists $counts $path]} { dict set counts $path {0 0 0} }
      lassign [dict get $counts $path] cells flops slvts
      dict set counts $path [list [incr cells] [incr flops $flop] [incr slvts $slvt]]
    }
  }
  set out [open $file w]
  puts $out [format "%-48s %8s %8s %8s" instance cells flops slvt]
  foreach path [lsort [dict keys $counts]] {
    lassign [dict get $counts $path] cells flops slvts
    set name [expr {$path eq "" ? "(all)" : $path}]
    puts $out [format "%-48s %8d %8d %8d" $name $cells $flops $slvts]
  }
  lassign [dict get $counts {}] cells flops slvts
  puts $out [format "SLVT share %.1f%%" [expr {100.0 * $slvts / max($cells, 1)}]]
  close $out
}

write_instance_counts $out_dir/synth_counts.txt

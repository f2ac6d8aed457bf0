# ============================================================================
# sram_clock_detach.tcl   SRAM clock pins off the net before the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 40 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."

# The tree's leaf buffers and the repair's buffers keep the fence that they
# are put in.
source [file join [file dirname [info script]] fence_buffers.tcl]

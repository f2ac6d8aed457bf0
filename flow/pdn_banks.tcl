# ============================================================================
# pdn_banks.tcl   Wider M9 straps over the bank array
# ============================================================================

# The banks draw about 1.8 W/mm2. The M9 straps over the array are doubled
# in width there, each new shape lying on its own strap. M8 stays as drawn:
# its straps stand 1.1 um apart, near the 1 um that the kit's rules ask of
# wide M8, and the via stack script adds M8 straps over the macros instead.
set block  [ord::get_db_block]
set xmin   1e12
set ymin   1e12
set xmax   0
set ymax   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
if {$xmax > 0} {
  set added 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {[$layer getName] ne "M9"} {
          continue
        }
        set x1 [expr {max([$sbox xMin], $xmin)}]
        set y1 [expr {max([$sbox yMin], $ymin)}]
        set x2 [expr {min([$sbox xMax], $xmax)}]
        set y2 [expr {min([$sbox yMax], $ymax)}]
        if {$x1 >= $x2 || $y1 >= $y2} {
          continue
        }
        set width [$sbox getWidth]
        set grow  [expr {$width / 2}]
        if {[$layer getMaxWidth] > 0} {
          set grow [expr {min($grow, ([$layer getMaxWidth] - $width) / 2)}]
        }
        if {[$layer getName] eq "M8"} {
          set y1 [expr {[$sbox yMin] - $grow}]
          set y2 [expr {[$sbox yMax] + $grow}]
        } else {
          set x1 [expr {[$sbox xMin] - $grow}]
          set x2 [expr {[$sbox xMax] + $grow}]
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr added
      }
    }
  }
  utl::info FLW 30 "$added M9 straps widened over the bank array."
}

# ============================================================================
# pdn_stacks.tcl   Via stacks from the M8 mesh down to the M5 straps
# ============================================================================

# The grid tool joins M5 to M8 with one via array per layer at each
# crossing. Its M6 and M7 landings are as tall as the M8 strap (1.6 um), and
# it sets its V6 cuts 34 nm apart, while the kit's rules want M6 no taller
# than 640 nm (M6.W.2), no even multiple of 64 nm (M6.W.3) and 45 nm between
# V6 cuts (V6.S.1-2-3). A single cut pitch for the whole stack can't serve:
# V5 fits two columns in a 120 nm M5 strap at 60 nm, V6 and V7 need 78 nm.
#
# So this script keeps the crossings that the grid tool found, takes its
# arrays and fill shapes away, and lays a stack of its own at each one:
#
#   M7  one landing 200 nm wide over the whole crossing
#   V7  two columns at 78 nm, rows at 78 nm
#   M6  landings 200 nm wide and 416 nm tall (a width of the layer's
#       width table), 80 nm apart, as the router's spacing asks of wide M6
#   V6  two columns at 78 nm, rows at 78 nm, in each M6 landing
#   V5  two columns at 60 nm, rows at 66 nm, in each M6 landing
#
# Cut sizes are the kit's (V5 24 x 32 nm, V6 and V7 32 x 32 nm); every cut
# keeps 20 nm of metal around it along the strap.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc stk_nm {um} {
  return [expr {int(round($um * $::stk_dbu))}]
}
set ::stk_dbu $dbu

set ::stk_layers {}
foreach name {M5 V5 M6 V6 M7 V7 M8} {
  dict set ::stk_layers $name [$tech findLayer $name]
}

set stk_land_half  [stk_nm 0.100]
set stk_m5_half    [stk_nm 0.060]
set stk_gap        [stk_nm 0.080]
set stk_edge       [stk_nm 0.020]
set stk_widths     [list [stk_nm 0.416] [stk_nm 0.288] [stk_nm 0.160]]

# Rows of cuts of a given height at a given pitch in a span, centred
proc stk_rows {span cut pitch} {
  set room [expr {$span - 2 * $::stk_edge_v - $cut}]
  if {$room < 0} {
    return {}
  }
  set n [expr {$room / $pitch + 1}]
  set total [expr {($n - 1) * $pitch + $cut}]
  set start [expr {-$total / 2}]
  set rows {}
  for {set i 0} {$i < $n} {incr i} {
    lappend rows [expr {$start + $i * $pitch}]
  }
  return $rows
}
set ::stk_edge_v $stk_edge

# One via definition: metal boxes below and above, cuts in columns and rows
proc stk_via {name below above cut half_h cols cut_w cut_h pitch} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  foreach {layer half_w} $below {
    odb::dbBox_create $via [dict get $::stk_layers $layer] \
      [expr {-$half_w}] [expr {-$half_h}] $half_w $half_h
  }
  foreach {layer half_w} $above {
    odb::dbBox_create $via [dict get $::stk_layers $layer] \
      [expr {-$half_w}] [expr {-$half_h}] $half_w $half_h
  }
  set cut_layer [dict get $::stk_layers $cut]
  foreach y [stk_rows [expr {2 * $half_h}] $cut_h $pitch] {
    foreach x $cols {
      set x0 [expr {$x - $cut_w / 2}]
      odb::dbBox_create $via $cut_layer $x0 $y [expr {$x0 + $cut_w}] [expr {$y + $cut_h}]
    }
  }
  return $via
}

# ----------------------------------------------------------------------------
# Crossings that the grid tool joined, and its shapes to take away
# ----------------------------------------------------------------------------

proc stk_via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set crossings {}
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set keep {}
    foreach sbox [$swire getWires] {
      set layer_name ""
      if {[$sbox isVia]} {
        set pair [stk_via_layers $sbox]
        if {$pair eq {M5 M6}} {
          lappend crossings [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        if {$pair in {{M5 M6} {M6 M7} {M7 M8}}} {
          incr removed
          continue
        }
      } elseif {[$sbox getWireShapeType] eq "DRCFILL" && \
                [[$sbox getTechLayer] getName] in {M6 M7}} {
        incr removed
        continue
      }
      lappend keep $sbox
    }
    foreach sbox [$swire getWires] {
      if {[lsearch -exact $keep $sbox] < 0} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Added M8 straps over the tiles
# ----------------------------------------------------------------------------

# Each tile draws 19 mW through its M5 straps. Over the tiles and SRAMs the
# M8 mesh gets a second strap of each net halfway between the core straps,
# which halves the M5 run from any point of a strap to a stack, and keeps
# the macros' cuts above the grid tool's count at its illegal V6 pitch. The grid tool
# finds no instance by its escaped name, so the straps, their V8 arrays to
# the M9 straps and their stacks are laid here. Elsewhere the M8 pitch stays
# at 10.8 um, to keep M6 free for the hub's routing.
set m8      [$tech findLayer M8]
set m9      [$tech findLayer M9]
set v8      [$block findVia via8_9_1600_1600_14_14_114_114]
set shift   [stk_nm 5.4]
set inset   [stk_nm 1.2]
if {$v8 eq "NULL"} {
  utl::error FLW 33 "The grid tool's M8 to M9 via array is missing."
}
set clear   [stk_nm 1.0]
set added_straps 0
set added_v8 0

# No other M8 shape of either net may come within the wide-metal spacing
proc stk_m8_clear {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    foreach sw [[$block findNet $net_name] getSWires] {
      foreach sbox [$sw getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} {
          continue
        }
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          return 0
        }
      }
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fpa_tile fakeram7_256x256 fakeram_256x64}} {
    continue
  }
  set box [$inst getBBox]
  set tx0 [$box xMin]
  set tx1 [$box xMax]
  set ty0 [expr {[$box yMin] + $inset}]
  set ty1 [expr {[$box yMax] - $inset}]
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set bands {}
    set columns {}
    foreach sw [[$block findNet $net_name] getSWires] {
      foreach sbox [$sw getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        if {$layer eq $m8 && [$sbox xMin] <= $tx0 && [$sbox xMax] >= $tx1} {
          set y0 [expr {[$sbox yMin] + $shift}]
          set y1 [expr {[$sbox yMax] + $shift}]
          if {$y0 >= $ty0 && $y1 <= $ty1} {
            lappend bands [list $y0 $y1]
          }
        } elseif {$layer eq $m9 && [$sbox xMin] >= $tx0 && [$sbox xMax] <= $tx1} {
          lappend columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
      }
    }
    set free {}
    foreach band [lsort -unique $bands] {
      lassign $band y0 y1
      if {![stk_m8_clear $tx0 [expr {$y0 - $clear}] $tx1 [expr {$y1 + $clear}]]} {
        continue
      }
      lappend free $band
    }
    set bands $free
    foreach band $bands {
      lassign $band y0 y1
      odb::dbSBox_create $swire $m8 $tx0 $y0 $tx1 $y1 STRIPE
      incr added_straps
      foreach x [lsort -unique -integer $columns] {
        odb::dbSBox_create $swire $v8 $x [expr {($y0 + $y1) / 2}] STRIPE
        incr added_v8
      }
    }
    # Macro straps under the added M8, from the crossings one strap lower
    foreach crossing $crossings {
      lassign $crossing name x0 y0 x1 y1
      if {$name ne $net_name || $x0 < $tx0 || $x1 > $tx1 || $y0 < [$box yMin] || $y1 > [$box yMax]} {
        continue
      }
      foreach band $bands {
        if {[lindex $band 0] - $shift == $y0 || ([lindex $band 0] - $shift <= $y0 && [lindex $band 1] - $shift >= $y1)} {
          lappend crossings [list $name $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
      }
    }
  }
}
utl::info FLW 34 "$added_straps M8 straps added over the tiles and SRAMs, with $added_v8 V8 arrays."

# ----------------------------------------------------------------------------
# New stacks
# ----------------------------------------------------------------------------

set v5_cols [list [stk_nm -0.030] [stk_nm 0.030]]
set v67_cols [list [stk_nm -0.039] [stk_nm 0.039]]
set cut5_w [stk_nm 0.024]
set cut_h  [stk_nm 0.032]
set count [dict create V5 0 V6 0 V7 0 stacks 0 landings 0 skipped 0]
set close 0
set bands {}

# M8 straps of each net, to find crossings at their ends
set ::stk_m8 [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach sw [[$block findNet $net_name] getSWires] {
    foreach sbox [$sw getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        dict lappend ::stk_m8 $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
proc stk_on_m8 {net_name x0 y0 x1 y1} {
  foreach box [dict get $::stk_m8 $net_name] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

foreach crossing $crossings {
  lassign $crossing net_name x0 y0 x1 y1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set xc [expr {($x0 + $x1) / 2}]
  set height [expr {$y1 - $y0}]
  set height [expr {$height - $height % 2}]
  dict lappend bands "$net_name,$y0,$y1" $xc

  # M6 landings, each with its V5 and V6. Their heights are widths of the
  # layer's width table, and they stand apart by the spacing that the
  # router asks of wide M6.
  # A crossing at the end of an M8 strap would put the 200 nm M8 landing
  # out of the strap (a minimum-step fault): it is left out.
  if {![stk_on_m8 $net_name [expr {$xc - $stk_land_half}] $y0 [expr {$xc + $stk_land_half}] $y1]} {
    dict incr count skipped
    continue
  }
  set land 0
  foreach width $stk_widths {
    if {$width <= $height} {
      set land $width
      break
    }
  }
  if {$land == 0} {
    continue
  }
  # M7 landing and V7 over the whole crossing
  set half [expr {$height / 2}]
  set v7 [stk_via "fpa_stack_v7_$height" [list M7 $stk_land_half] [list M8 $stk_land_half] \
            V7 $half $v67_cols $cut_h $cut_h [stk_nm 0.078]]
  set yc [expr {$y0 + $half}]
  odb::dbSBox_create $swire $v7 $xc $yc STRIPE

  set n [expr {($height + $stk_gap) / ($land + $stk_gap)}]
  set first [expr {$y0 + ($height - $n * $land - ($n - 1) * $stk_gap) / 2}]
  set first [expr {$first - $first % 2}]
  set lhalf [expr {$land / 2}]
  set v5 [stk_via "fpa_stack_v5_$land" [list M5 $stk_m5_half] [list M6 $stk_land_half] \
            V5 $lhalf $v5_cols $cut5_w $cut_h [stk_nm 0.066]]
  set v6 [stk_via "fpa_stack_v6_$land" [list M6 $stk_land_half] [list M7 $stk_land_half] \
            V6 $lhalf $v67_cols $cut_h $cut_h [stk_nm 0.078]]
  for {set i 0} {$i < $n} {incr i} {
    set ly [expr {$first + $i * ($land + $stk_gap) + $lhalf}]
    odb::dbSBox_create $swire $v5 $xc $ly STRIPE
    odb::dbSBox_create $swire $v6 $xc $ly STRIPE
    dict incr count landings
  }
  dict incr count stacks
}

# Cuts laid, by layer
foreach via [$block getVias] {
  set name [$via getName]
  if {![string match fpa_stack_* $name]} {
    continue
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match fpa_stack_* [$via getName]]} {
        continue
      }
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name in {V5 V6 V7}} {
          dict incr count $name
        }
      }
    }
  }
}

# Landings of one net in one band must stand apart, or they merge or break
# the spacing rule of M6.
dict for {band xs} $bands {
  set xs [lsort -integer $xs]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set d [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    if {$d < 2 * $stk_land_half + [stk_nm 0.072]} {
      incr close
    }
  }
}

utl::info FLW 31 "Via stacks M5 to M8: $removed shapes of the grid tool taken away,\
  [dict get $count stacks] stacks with [dict get $count landings] M6 landings\
  ([dict get $count skipped] crossings at strap ends left out),\
  cuts V5 [dict get $count V5], V6 [dict get $count V6], V7 [dict get $count V7]."
if {$close > 0} {
  utl::error FLW 32 "$close stack landings stand closer than the M6 spacing allows."
}

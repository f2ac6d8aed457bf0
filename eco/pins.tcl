# ============================================================================
# pins.tcl   Stream pins out to the notch's edges
# ============================================================================

# A metal-only change of the routed top. Each port whose pin stops short of
# an inner edge of the L by at most ECO_REACH is extended to that edge on
# its own layer, and the end of its wire inside the pin goes with it. No
# cell, via or other net is touched.

set eco_reach 0.2

read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($eco_reach * $dbu)}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc eco_report {message} {
  puts "ECO pins: $message"
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is the part of the die's bounding box outside its polygon. Its
# inner edges are the west edge (x = notch_x) and the south edge
# (y = notch_y) of the upper-right quarter.
set die     [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point $corners {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == [$die xMax]} {
  utl::error FLW 81 "ECO pins: the die has no inner corner, so there is no notch."
}
eco_report "notch from ([um $notch_x], [um $notch_y]) to ([um [$die xMax]], [um [$die yMax]]) um"

# ----------------------------------------------------------------------------
# Pins short of the notch
# ----------------------------------------------------------------------------

# Each entry: bterm, layer, old box, side (east or north)
set short_pins  {}
set edge_pins   0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      if {$y1 >= $notch_y && $x2 <= $notch_x && $notch_x - $x2 <= $reach} {
        set side east
        set gap [expr {$notch_x - $x2}]
      } elseif {$x1 >= $notch_x && $y2 <= $notch_y && $notch_y - $y2 <= $reach} {
        set side north
        set gap [expr {$notch_y - $y2}]
      } else {
        continue
      }
      if {$gap == 0} {
        incr edge_pins
      } else {
        lappend short_pins [list $bterm $bpin [$box getTechLayer] [list $x1 $y1 $x2 $y2] $side]
      }
    }
  }
}
eco_report "[llength $short_pins] pins short of the notch's edges, $edge_pins already on them"

# ----------------------------------------------------------------------------
# Router's view before
# ----------------------------------------------------------------------------

set reports $::env(ECO_REPORTS)
file mkdir $reports
drt::check_drc -output_file $reports/drc_before.rpt -marker_name eco_before
set before [llength [[$block findMarkerCategory eco_before] getAllMarkers]]
eco_report "$before rule violations before the change"

# ----------------------------------------------------------------------------
# Pin shapes and wire ends
# ----------------------------------------------------------------------------

# The wire's end inside the pin on the pin's layer is the point nearest the
# edge. A new segment from it reaches the edge with the layer's default end
# extension of half a width.
proc wire_end {net layer box side} {
  lassign $box x1 y1 x2 y2
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    if {[[$decoder getLayer] getName] ne [$layer getName]} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      continue
    }
    set reach_value [expr {$side eq "east" ? $x : $y}]
    if {$best eq {} || $reach_value > [lindex $best 2]} {
      set best [list $x $y $reach_value]
    }
  }
  return $best
}

set moved_pins  0
set moved_wires 0
set no_wire     {}
set windows     {}
foreach entry $short_pins {
  lassign $entry bterm bpin layer box side
  lassign $box x1 y1 x2 y2
  set net    [$bterm getNet]
  set status [$bpin getPlacementStatus]

  # Pin shape
  if {$side eq "east"} {
    set new_box [list $x1 $y1 $notch_x $y2]
  } else {
    set new_box [list $x1 $y1 $x2 $notch_y]
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$new_box
  $bpin setPlacementStatus $status
  incr moved_pins

  # Wire end
  set end [wire_end $net $layer $box $side]
  if {$end eq {}} {
    lappend no_wire [$bterm getName]
  } else {
    lassign $end x y
    set half [expr {[$layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    if {$side eq "east"} {
      $encoder addPoint [expr {$notch_x - $half}] $y
    } else {
      $encoder addPoint $x [expr {$notch_y - $half}]
    }
    $encoder end
    incr moved_wires
  }

  # Window in the notch's own obstruction round the pin's end. Two pitches
  # clear the spacing to a wide shape (0.072 um on M6 and M7), which is what
  # the checker takes the obstruction for.
  set margin [expr {2 * [$layer getPitch]}]
  if {$side eq "east"} {
    lappend windows [list $layer $notch_x [expr {$y1 - $margin}] [expr {$notch_x + $margin}] [expr {$y2 + $margin}]]
  } else {
    lappend windows [list $layer [expr {$x1 - $margin}] $notch_y [expr {$x2 + $margin}] [expr {$notch_y + $margin}]]
  }
}
eco_report "$moved_pins pin shapes and $moved_wires wire ends extended to the edge"
if {[llength $no_wire] > 0} {
  utl::error FLW 82 "ECO pins: no wire end inside the pin of [llength $no_wire] ports: [lrange $no_wire 0 9]"
}

# ----------------------------------------------------------------------------
# Notch obstruction at the pins
# ----------------------------------------------------------------------------

# The polygon die's floorplan covers the notch with reserved obstructions
# on every layer, which meet its edges. The router and its checker take a
# pin that ends on such an edge for a short and an end-of-line fault
# against them, although no metal lies there. Those on the pins' layers
# get a window at each pin's end, and stay whole elsewhere.
proc subtract {rects window} {
  lassign $window wx1 wy1 wx2 wy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$wx1 >= $x2 || $wx2 <= $x1 || $wy1 >= $y2 || $wy2 <= $y1} {
      lappend result $rect
      continue
    }
    set cx1 [expr {max($x1, $wx1)}]; set cx2 [expr {min($x2, $wx2)}]
    set cy1 [expr {max($y1, $wy1)}]; set cy2 [expr {min($y2, $wy2)}]
    if {$y1 < $cy1} { lappend result [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend result [list $x1 $cy2 $x2 $y2] }
    if {$x1 < $cx1} { lappend result [list $x1 $cy1 $cx1 $cy2] }
    if {$cx2 < $x2} { lappend result [list $cx2 $cy1 $x2 $cy2] }
  }
  return $result
}

set cut_layers [lsort -unique [lmap window $windows {[lindex $window 0] getName}]]
set opened 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    continue
  }
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getName] ni $cut_layers} {
    continue
  }
  set rects [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach window $windows {
    if {[[lindex $window 0] getName] eq [$layer getName]} {
      set rects [subtract $rects [lrange $window 1 end]]
      incr opened
    }
  }
  odb::dbObstruction_destroy $obstruction
  foreach rect $rects {
    set piece [odb::dbObstruction_create $block $layer {*}$rect]
    $piece setIsSystemReserved 1
  }
  eco_report "notch obstruction on [$layer getName] now [llength $rects] rectangles"
}
eco_report "$opened windows opened in the notch's obstructions"

# ----------------------------------------------------------------------------
# Router's view after, and results
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports/drc_after.rpt -marker_name eco_after
set after [llength [[$block findMarkerCategory eco_after] getAllMarkers]]
eco_report "$after rule violations after the change"
if {$after > $before} {
  utl::error FLW 83 "ECO pins: the change adds [expr {$after - $before}] rule violations ($reports/drc_after.rpt)."
}
if {[llength $short_pins] == 0} {
  eco_report "nothing to change; the database is written as it was read"
}

write_db  $::env(ECO_OUT_ODB)
write_def $::env(ECO_OUT_DEF)
eco_report "done"

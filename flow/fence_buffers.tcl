# ============================================================================
# fence_buffers.tcl   New buffers keep the fence that they stand in
# ============================================================================

# The clock tree and every repair add buffers that belong to no group, and
# the detailed placer moves each one that lands inside an exclusive fence
# out to the fence's nearest free edge. In the layout of run 06 that put
# the clock leaf buffers of relay B up to 55 um from their registers, at
# the fence's end (clock slew 73.7 ps against 60, and those registers up
# to 90 ps later than the rest of the tree), and drove the scan enable
# through two adjacent relay B fences on one 117 um wire (slew 409 ps
# against 320), its repeaters pushed out to both ends.
#
# Before each detailed placement, a buffer or inverter that belongs to no
# group joins a fence's group where its centre lies inside the fence or
# where every cell that it drives is a member of that fence, so that it is
# legalized inside the fence, next to its loads. The router's own
# legalization puts new buffers outside the fences before this runs, so
# the second rule is the one that finds the tree's leaf buffers. Sourcing
# this file wraps detailed_placement once in the session; the wrapper
# joins the buffers and then places as before.

# The fence group of which every cell on the instance's outputs is a
# member, or "" if there is none.
proc fence_of_loads {inst} {
  set group ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_group [[$load getInst] getGroup]
      if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
        return ""
      }
      set group $load_group
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
  }
  if {$group ne "" && [[$group getRegion] getRegionType] ne "EXCLUSIVE"} {
    return ""
  }
  return $group
}

# Puts the instance at the centre of the cells that it drives, inside the
# group's fence, for the detailed placer to legalize from there.
proc fence_move_to_loads {inst group} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set master [$inst getMaster]
  set x [expr {min(max($sum_x / $count - [$master getWidth] / 2, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
  set y [expr {min(max($sum_y / $count - [$master getHeight] / 2, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

proc fence_join_buffers {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set target [fence_of_loads $inst]
    if {$target ne ""} {
      fence_move_to_loads $inst $target
    } else {
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach fence $fences {
        lassign $fence x1 y1 x2 y2 group
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set target $group
          break
        }
      }
    }
    if {$target ne ""} {
      $target addInst $inst
      dict incr joined [$target getName]
    }
  }
  set total 0
  foreach {name count} $joined {
    incr total $count
  }
  utl::info FLW 50 "Fences: $total buffers and inverters joined the fence they stand in ([join [lsort [dict keys $joined]] {, }])."
}

if {[info commands ::fence_detailed_placement] eq ""} {
  rename ::detailed_placement ::fence_detailed_placement
  proc ::detailed_placement {args} {
    fence_join_buffers
    uplevel 1 [list ::fence_detailed_placement {*}$args]
  }
}

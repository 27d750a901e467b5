# CLOCK BUFFERS ON THE SIDE OF THEIR SINKS

# The tree builder places its branch points on the H-tree's grid, and the
# legalizer pushes a branch point that falls on an SRAM to the SRAM's edge,
# which may be the far one from the sinks. In run 015c, 120 connections of
# the register tree ran from a buffer across an SRAM to its sinks, and one of
# them left a framer register's clock pin at 163 ps of slew (typical corner)
# against sign-off's 150 ps. Each clock buffer whose net crosses an SRAM is
# moved to the centroid of its sinks, so that the wire across the SRAM is its
# input, with one load, and not its output. Where the centroid lies on an SRAM
# (14 buffers of run 016b), the buffer goes to the point beside that SRAM's
# edges, level with the centroid, from which the fewest sink connections
# cross a macro, the nearest such point first. The legalizer places it on the
# nearest legal site after the repairs that follow.

proc tbs_inside {x y box} {
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

proc tbs_crosses {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    for {set k 1} {$k < 64} {incr k} {
      if {[tbs_inside [expr {$x1 + ($x2 - $x1) * $k / 64.0}] [expr {$y1 + ($y2 - $y1) * $k / 64.0}] $box]} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Points level with (x, y) just outside each edge of the box, with room for
# the buffer's half width and half height.
proc tbs_beside {x y box master} {
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set half_width [expr {[$master getWidth] / 2 + $gap}]
  set half_height [expr {[$master getHeight] / 2 + $gap}]
  return [list \
    [expr {[$box xMin] - $half_width}] $y \
    [expr {[$box xMax] + $half_width}] $y \
    $x [expr {[$box yMin] - $half_height}] \
    $x [expr {[$box yMax] + $half_height}]]
}

proc tbs_free {x y boxes rows} {
  set on_row 0
  foreach row $rows {
    if {[tbs_inside $x $y $row]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $boxes {
    if {[tbs_inside $x $y $box]} {
      return 0
    }
  }
  return 1
}

set rows [lmap row [$block getRows] {$row getBBox}]
set moved_buffers 0
set beside_buffers 0
set kept_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] == 0
      || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set crossing 0
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {[tbs_crosses $dx $dy $x $y $macros]} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  set cx [expr {round($sx / [llength $sinks])}]
  set cy [expr {round($sy / [llength $sinks])}]
  set inst [$driver getInst]
  set master [$inst getMaster]
  foreach box $macros {
    if {![tbs_inside $cx $cy $box]} {
      continue
    }
    set best {}
    foreach {px py} [tbs_beside $cx $cy $box $master] {
      if {![tbs_free $px $py $macros $rows]} {
        continue
      }
      set crossings 0
      foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        incr crossings [tbs_crosses $px $py $x $y $macros]
      }
      set score [list $crossings [expr {abs($px - $cx) + abs($py - $cy)}]]
      if {$best eq {} || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $px $py]
      }
    }
    if {$best eq {}} {
      puts "TBS: clock buffer [$inst getName] kept: no free point beside the SRAM under its sinks' centroid"
      incr kept_buffers
      set cx {}
      break
    }
    lassign $best score cx cy
    puts "TBS: clock buffer [$inst getName] goes beside an SRAM, [lindex $score 0] sink connections crossing a macro"
    incr beside_buffers
    break
  }
  if {$cx eq {}} {
    continue
  }
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts "TBS: clock buffer [$inst getName] moved from ([format %.1f [expr {double($dx) / $dbu}]],\
    [format %.1f [expr {double($dy) / $dbu}]]) to its sinks at ([format %.1f [expr {double($cx) / $dbu}]],\
    [format %.1f [expr {double($cy) / $dbu}]])"
  incr moved_buffers
}
puts "TBS: $moved_buffers clock buffers moved to the side of their sinks, $beside_buffers of them beside an SRAM, $kept_buffers kept"
estimate_parasitics -placement

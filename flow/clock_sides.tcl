# CLOCK BUFFERS ON THE SIDE OF THEIR SINKS

# The tree builder places its branch points on the H-tree's grid, and the
# legalizer pushes a branch point that falls on an SRAM to the SRAM's edge,
# which may be the far one from the sinks. In run 015c, 120 connections of
# the register tree ran from a buffer across an SRAM to its sinks, and one of
# them left a framer register's clock pin at 163 ps of slew (typical corner)
# against sign-off's 150 ps. Each clock buffer whose net crosses an SRAM is
# moved to the centroid of its sinks, unless that lies on an SRAM itself, so
# that the wire across the SRAM is its input, with one load, and not its
# output. The legalizer places it after the repairs that follow.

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

set moved_buffers 0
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
  set blocked 0
  foreach box $macros {
    if {[tbs_inside $cx $cy $box]} {
      set blocked 1
    }
  }
  set inst [$driver getInst]
  if {$blocked} {
    puts "TBS: clock buffer [$inst getName] kept: the centroid of its sinks lies on an SRAM"
    incr kept_buffers
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts "TBS: clock buffer [$inst getName] moved from ([format %.1f [expr {double($dx) / $dbu}]],\
    [format %.1f [expr {double($dy) / $dbu}]]) to its sinks at ([format %.1f [expr {double($cx) / $dbu}]],\
    [format %.1f [expr {double($cy) / $dbu}]])"
  incr moved_buffers
}
puts "TBS: $moved_buffers clock buffers moved to the side of their sinks, $kept_buffers kept"
estimate_parasitics -placement

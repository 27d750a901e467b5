source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# TBS_CHECK_ODB points the check at another database, such as a broken copy.
if {[info exists ::env(TBS_CHECK_ODB)]} {
  read_db $::env(TBS_CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "CHECK FAIL $what"
}

# CONSTRAINTS

# Each SDC is read as its user reads it, one view a session: the flow's view
# with the test pins free, and sign-off's functional and shift modes. A name
# that matches nothing only warns in OpenSTA, so the warnings are caught here.
set view $::env(TBS_CHECK_VIEW)
switch $view {
  flow { set sdc $::env(TBS_ROOT)/constraints/tbs_func.sdc }
  func { set sdc $::env(TBS_ROOT)/constraints/tbs_func.sdc }
  shift { set sdc $::env(TBS_ROOT)/constraints/tbs_shift.sdc }
  default { error "TBS_CHECK_VIEW must be flow, func or shift" }
}
# TBS_CHECK_SDC replaces the view's file, such as with a broken copy.
if {[info exists ::env(TBS_CHECK_SDC)]} {
  set sdc $::env(TBS_CHECK_SDC)
}
if {$view eq "flow"} {
  set ::env(TBS_SCAN_FREE) 1
} else {
  unset -nocomplain ::env(TBS_SCAN_FREE)
}

utl::teeStringBegin
set read_failed [catch {source $sdc} message]
set text [utl::teeStringEnd]
if {$read_failed} {
  fail "$view: $sdc stops with: $message"
}
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $text]
if {$unmatched} {
  fail "$view: $unmatched constraint objects in $sdc match nothing"
}

estimate_parasitics -placement
utl::teeStringBegin
set clean [check_setup -verbose]
set text [utl::teeStringEnd]
if {!$clean} {
  fail "$view: check_setup reports unconstrained or unclocked points"
}
puts "CHECK $view constraints read, check_setup [expr {$clean ? "clean" : "not clean"}]"

# The layout checks below need no constraints and run with the flow's view.
if {$view ne "flow"} {
  if {[llength $failures]} { exit 1 }
  exit 0
}

# MACROS

# The core outline is the L polygon given to the floorplan, as x y pairs.
set core_points $::env(CORE_AREA)
set dbu [$block getDbUnitsPerMicron]

proc inside_core {x y} {
  global core_points
  # even-odd rule, with points on an edge counted inside
  set inside 0
  set count [expr {[llength $core_points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $core_points [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $core_points [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
    if {$x0 == $x1 && $x < $x0 && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 6} {
  fail "macros: expected 6 SRAMs, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set corners {}
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      lappend corners [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  # rotated by 90 degrees, Metal4 supply pins would run along the Metal5 straps
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % 5 || $origin_y % 5} {
    fail "macro $name origin is off the 5 nm manufacturing grid"
  }
  foreach {x y} $corners {
    if {![inside_core $x $y]} { fail "macro $name corner $x $y lies outside the core" }
  }
  foreach {px py} $core_points {
    if {$px * $dbu > [$box xMin] && $px * $dbu < [$box xMax] && $py * $dbu > [$box yMin] && $py * $dbu < [$box yMax]} {
      fail "macro $name covers the core corner $px $py"
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  puts "CHECK macro $name [$inst getOrient], lower left at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
}

# check_placement stops with an error when it finds a violation.
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} elseif {[string is integer -strict $message] && $message > 0} {
  fail "check_placement finds $message violations"
}

# PINS

# Every pin keeps the FIRM place that the floorplan gave it.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr moved
      if {$moved <= 10} { puts "CHECK pin [$bterm getName] is [$bpin getPlacementStatus]" }
    }
  }
}
if {$moved} {
  fail "$moved pins are not at their fixed floorplan places"
}

# SUPPLIES

# Every supply pin of every instance sits on a supply net.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
      if {$floating <= 10} { puts "CHECK floating supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$floating} {
  fail "$floating supply pins are on no supply net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid on $net: $message"
  }
}

# Every Metal4 shape of every SRAM supply pin is met by a Via4 of the grid.
set via4 {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      dict lappend via4 $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set shapes 0
    set unreached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} continue
      incr shapes
      set reached 0
      foreach via [dict get $via4 [$net getName]] {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} { incr unreached }
    }
    puts "CHECK [$inst getName] [$mterm getName] on [$net getName]: $shapes shapes, $unreached without a via"
    if {$shapes == 0 || $unreached} {
      fail "[$inst getName] [$mterm getName] has $unreached of $shapes shapes off the grid"
    }
  }
}

# VERDICT

if {[llength $failures]} {
  puts "CHECK place-check FAILED with [llength $failures] failures"
  exit 1
}
puts "CHECK place-check passed"

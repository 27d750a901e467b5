set platform $::env(READIN_PLATFORM)
set out $::env(READIN_OUT)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL readin: $message"
  incr failures
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc overlaps_any {rects rect} {
  foreach other $rects {
    if {[overlaps $other $rect]} { return 1 }
  }
  return 0
}

# KIT AND BLOCK VIEWS

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(READIN_LEF)
read_verilog $::env(READIN_NETLIST)
link_design tbs_top_chip

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster tbs_top]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "FAIL readin: tbs_top is not a CLASS BLOCK macro in $::env(READIN_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# OUTLINE

# The L is stated by OVERLAP rectangles. The notch is the one cell of their
# grid that none of them covers, and the specification puts it north-east.
set overlap {}
set shapes {}
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    lappend overlap $rect
  } else {
    lappend shapes [list "OBS [[$box getTechLayer] getName]" $rect]
  }
}
set xs [lsort -integer -unique [concat {*}[lmap rect $overlap {list [lindex $rect 0] [lindex $rect 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap rect $overlap {list [lindex $rect 1] [lindex $rect 3]}]]]
set open_cells {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
    if {![overlaps_any $overlap $cell]} {
      lappend open_cells $cell
    }
  }
}
if {[llength $overlap] == 0 || [llength $open_cells] != 1} {
  puts "FAIL readin: the OVERLAP outline is not an L ([llength $overlap] rectangles, [llength $open_cells] open cells)"
  exit 1
}
set notch [lindex $open_cells 0]
lassign $notch notch_x notch_y notch_right notch_top
if {$notch_right != $width || $notch_top != $height} {
  puts "FAIL readin: the notch [lmap v $notch {um $v}] is not at the north-east corner"
  exit 1
}
puts "FIGURE readin_outline [um $width] x [um $height] um, notch from ([um $notch_x], [um $notch_y])"

# BLOCK PINS

foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list "pin [$mterm getName] [[$box getTechLayer] getName]" \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# Nothing of the block may reach into the notch, which the chip gives to the
# ADC. Shapes that only touch its edges are allowed.
set intruders 0
foreach shape $shapes {
  lassign $shape label rect
  if {[overlaps $rect $notch]} {
    incr intruders
    if {$intruders <= 10} {
      puts "    in the notch: $label [lmap v $rect {um $v}]"
    }
  }
}
if {$intruders} {
  fail "$intruders shapes of the block reach into the notch"
}

# TopMetal2 is the chip's, over the block too.
foreach shape $shapes {
  lassign $shape label rect
  if {[lindex $label end] eq "TopMetal2"} {
    fail "the block has a shape on TopMetal2: $label [lmap v $rect {um $v}]"
    break
  }
}

# Each signal pin sits on the edge that the specification gives its group,
# touching it, on a layer that runs across that edge.
proc pin_side {name} {
  if {[regexp {^(servo_sample\d|servo_valid)\[\d+\]$|^clk_servo$|^rst_servo_n$} $name]} { return notch }
  if {[regexp {^(fab_in_data|fab_out_data)\[\d+\]$|^fab_|^clk_fabric$|^rst_fabric_n$} $name]} { return west }
  if {[regexp {^scan_(in|out)\[\d+\]$|^scan_enable$|^test_mode$} $name]} { return south }
  return ""
}

set sides {}
set supply_rects {VDD {} VSS {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[lindex $box 0] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [lindex $box 0], not TopMetal1"
      }
      dict lappend supply_rects $name [lrange $box 1 end]
    }
    continue
  }
  set side [pin_side $name]
  if {$side eq ""} {
    fail "pin $name belongs to no group of the specification"
    continue
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, not one"
    continue
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  set direction [[$tech findLayer $layer] getDirection]
  switch $side {
    notch {
      if {$y1 == $notch_y && $x0 >= $notch_x && $x1 <= $notch_right && $direction eq "VERTICAL"} {
        set edge notch_south
      } elseif {$x1 == $notch_x && $y0 >= $notch_y && $y1 <= $notch_top && $direction eq "HORIZONTAL"} {
        set edge notch_west
      } else {
        set edge ""
      }
    }
    west { set edge [expr {$x0 == 0 && $direction eq "HORIZONTAL" ? "west" : ""}] }
    south { set edge [expr {$y0 == 0 && $direction eq "VERTICAL" ? "south" : ""}] }
  }
  # A pin off its edge still gets its chip pin, so that the route shows where
  # it would have to go.
  if {$edge eq ""} {
    fail "pin $name ($layer [lmap v [list $x0 $y0 $x1 $y1] {um $v}]) is not on its edge ($side)"
    set edge [expr {$side ne "notch" ? $side : ($direction eq "VERTICAL" ? "notch_south" : "notch_west")}]
  }
  dict set sides $name [list $edge $layer $x0 $y0 $x1 $y1]
}
foreach supply {VDD VSS} {
  if {![llength [dict get $supply_rects $supply]]} {
    fail "the block has no $supply pin"
  }
}
puts "FIGURE readin_pins [dict size $sides] signal pins on their edges, [llength [dict get $supply_rects VDD]] VDD and [llength [dict get $supply_rects VSS]] VSS straps"

# CHIP FLOORPLAN

# The die leaves a margin round the block. The block's origin sits on the
# Metal2 and Metal3 pitches, like its pins, so they stay on the chip's tracks.
set margin 80.0
set pitch_x [um [[$tech findLayer Metal2] getPitch]]
set pitch_y [um [[$tech findLayer Metal3] getPitch]]
set origin_x [expr {round($margin / $pitch_x) * $pitch_x}]
set origin_y [expr {round($margin / $pitch_y) * $pitch_y}]
set die_width [expr {round((2 * $origin_x + [um $width]) / $pitch_x) * $pitch_x}]
set die_height [expr {round((2 * $origin_y + [um $height]) / $pitch_y) * $pitch_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10.08 10.08 [expr {$die_width - 10.08}] [expr {$die_height - 10.08}]] -site CoreSite
make_tracks

set inst [$block findInst u_block]
$inst setOrigin [dbu $origin_x] [dbu $origin_y]
$inst setPlacementStatus FIRM
set shift_x [dbu $origin_x]
set shift_y [dbu $origin_y]

# ADC KEEP-OUT

# The ADC fills the notch. Nothing is placed there, and its routing keep-out
# leaves a channel along the block's two inner edges, where the ADC's outputs
# meet the servo pins.
set channel 20.0
set chip_notch [list [expr {$notch_x + $shift_x}] [expr {$notch_y + $shift_y}] \
  [expr {$notch_right + $shift_x}] [expr {$notch_top + $shift_y}]]
lassign $chip_notch cnx0 cny0 cnx1 cny1
create_blockage -region [list [um $cnx0] [um $cny0] [um $cnx1] [um $cny1]]
set keepout [list [expr {$cnx0 + [dbu $channel]}] [expr {$cny0 + [dbu $channel]}] $cnx1 $cny1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# CHIP PINS

# Servo pins are fed from the notch (the ADC's outputs at the edge of its
# keep-out), fabric pins from the die's west edge, scan and test pins from its
# south edge. Each chip pin lines up with its block pin.
set pin_length 0.72
dict for {name placement} $sides {
  lassign $placement edge layer x0 y0 x1 y1
  set cx [um [expr {($x0 + $x1) / 2 + $shift_x}]]
  set cy [um [expr {($y0 + $y1) / 2 + $shift_y}]]
  switch $edge {
    notch_south { set location [list $cx [expr {[um $cny0] + $channel - $pin_length / 2}]] }
    notch_west { set location [list [expr {[um $cnx0] + $channel - $pin_length / 2}] $cy] }
    west { set location [list [expr {$pin_length / 2}] $cy] }
    south { set location [list $cx [expr {$pin_length / 2}]] }
  }
  set size [expr {$edge in {notch_south south} ? [list [um [expr {$x1 - $x0}]] $pin_length] : [list $pin_length [um [expr {$y1 - $y0}]]]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# CHIP GRID

# A TopMetal2 grid of the chip's kind crosses the block. The block's TopMetal1
# straps are its supply pins, and the macro grid only adds the vias to them.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid chip -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -spacing 10.0
define_pdn_grid -name block -macro -instances u_block -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
if {[catch {pdngen} message]} {
  fail "pdngen stopped: $message"
}

# Every TopMetal1 strap of the block must take at least one via from the
# chip's TopMetal2.
foreach supply {VDD VSS} {
  set vias {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1"} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set open 0
  foreach rect [dict get $supply_rects $supply] {
    lassign $rect x0 y0 x1 y1
    set strap [list [expr {$x0 + $shift_x}] [expr {$y0 + $shift_y}] [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}]]
    if {![overlaps_any $vias $strap]} {
      incr open
    }
  }
  set straps [llength [dict get $supply_rects $supply]]
  puts "FIGURE readin_supply $supply [expr {$straps - $open}] of $straps straps joined to TopMetal2 by [llength $vias] vias"
  if {$open} {
    fail "$open of the block's $straps $supply straps take no via from the chip's TopMetal2"
  }
}

# GLOBAL ROUTE

set_routing_layers -signal Metal1-Metal5
if {[catch {global_route -congestion_iterations 30 -verbose} message]} {
  fail "global routing stopped: $message"
}

# Each net's route must stay on its side: servo nets in the notch, fabric nets
# in the margin west of the block, scan and test nets in the margin south of
# it. The guide cell that holds the block pin may reach a little inside.
set reach [dbu 20.0]
set regions [dict create \
  notch_south [list [expr {$cnx0 - $reach}] [expr {$cny0 - $reach}] $cnx1 $cny1] \
  notch_west [list [expr {$cnx0 - $reach}] [expr {$cny0 - $reach}] $cnx1 $cny1] \
  west [list 0 0 [expr {$shift_x + $reach}] [dbu $die_height]] \
  south [list 0 0 [dbu $die_width] [expr {$shift_y + $reach}]]]
set signal_nets 0
set unrouted {}
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  set guides [$net getGuides]
  if {![llength $guides]} {
    lappend unrouted [$net getName]
    continue
  }
  lassign [dict get $regions [lindex [dict get $sides [$net getName]] 0]] rx0 ry0 rx1 ry1
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box xMin] < $rx0 || [$box yMin] < $ry0 || [$box xMax] > $rx1 || [$box yMax] > $ry1} {
      lappend strays [$net getName]
      break
    }
  }
}
puts "FIGURE readin_routes [expr {$signal_nets - [llength $unrouted]}] of $signal_nets nets routed, [llength $unrouted] unrouted, [llength $strays] off their side"
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets have no global route: [lrange $unrouted 0 9]"
}
if {[llength $strays]} {
  fail "[llength $strays] nets leave their side of the block: [lrange $strays 0 9]"
}

# RESULT

write_db $out/tbs_chip.odb
if {$failures} {
  puts "FAIL readin: $failures checks failed on the layout views"
  exit 1
}
puts "PASS readin layout: L outline, notch free, [dict size $sides] pins on their edges, supply straps joined, global route clean"

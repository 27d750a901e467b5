source [file join [file dirname [info script]] scan_common.tcl]

namespace eval tbs_dft {
  variable chain_count 8
  variable chain_file [file join $repository build dft scan_chains.txt]
}

# Net seen by the logic behind an input port, past any port buffer. A port
# that drives nothing yet gets a buffer of its own.
proc tbs_dft::input_port_net {name {buffer_name ""}} {
  variable port_buffer_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "tbs_scan_port_$buffer_name"]
    $bterm connect $net
  }
  if {[$net getITermCount] == 0 && $buffer_name ne ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] $buffer_name]
    set buffered [odb::dbNet_create $block "${buffer_name}_out"]
    [tbs_dft::input_iterm $buffer] connect $net
    [tbs_dft::output_iterm $buffer] connect $buffered
    tbs_dft::place_near_port $buffer $bterm
    return $buffered
  }
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[tbs_dft::inst_class $inst] ne "buffer"} {
      break
    }
    set net [[tbs_dft::output_iterm $inst] getNet]
  }
  return $net
}

proc tbs_dft::place_near_port {inst bterm} {
  lassign [tbs_dft::bterm_centre $bterm] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Input pin that decides the value of an output port: the input of the port
# buffer nearest the logic. A port without a buffer gets one.
proc tbs_dft::output_port_hook {name buffer_name} {
  variable port_buffer_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "port $name not found"
  }
  set net [$bterm getNet]
  set hook NULL
  while {$net ne "NULL"} {
    set driver [tbs_dft::driver_iterm $net]
    if {$driver eq "NULL" || [tbs_dft::inst_class [$driver getInst]] ne "buffer"} {
      break
    }
    set hook [tbs_dft::input_iterm [$driver getInst]]
    set net [$hook getNet]
  }
  if {$hook ne "NULL"} {
    return $hook
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] $buffer_name]
  set port_net [odb::dbNet_create $block "${buffer_name}_out"]
  $bterm disconnect
  $bterm connect $port_net
  [tbs_dft::output_iterm $buffer] connect $port_net
  tbs_dft::place_near_port $buffer $bterm
  set hook [tbs_dft::input_iterm $buffer]
  if {$net ne "NULL"} {
    $hook connect $net
  }
  return $hook
}

# Drop a tie cell or a created net that nothing reads any more.
proc tbs_dft::sweep_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL" && [tbs_dft::inst_class [$driver getInst]] eq "tie"} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  } elseif {$driver eq "NULL" || [string match tbs_scan_q_* [$net getName]]} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    odb::dbNet_destroy $net
  }
}

proc tbs_dft::q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "tbs_scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

# Boustrophedon order in horizontal strips, from the strip nearest the start
# point. The strip height minimises strip length plus zigzag for uniform cells.
proc tbs_dft::serpentine {items start} {
  set count [llength $items]
  if {$count <= 1} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set strip_height [expr {sqrt(3.0 * $width * $height / $count)}]
  set strips [expr {max(1, int(round($height / $strip_height)))}]
  set from_top [expr {abs([lindex $start 1] - $y_min - $height) < abs([lindex $start 1] - $y_min)}]
  set leftward [expr {abs([lindex $start 0] - $x_min - $width) < abs([lindex $start 0] - $x_min)}]
  array set rows {}
  foreach item $items {
    set row [expr {min($strips - 1, int(double([lindex $item 2] - $y_min) / $height * $strips))}]
    if {$from_top} {
      set row [expr {$strips - 1 - $row}]
    }
    lappend rows($row) $item
  }
  set ordered {}
  for {set row 0} {$row < $strips} {incr row} {
    if {![info exists rows($row)]} {
      continue
    }
    if {$leftward} {
      lappend ordered {*}[lsort -integer -decreasing -index 1 $rows($row)]
    } else {
      lappend ordered {*}[lsort -integer -index 1 $rows($row)]
    }
    set leftward [expr {!$leftward}]
  }
  return $ordered
}

proc tbs_dft::path_length {points} {
  set total 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    incr total [tbs_dft::distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]
  }
  return $total
}

# Order one chain: each clock domain as one run, so that the chain changes
# tree at most once per pair of domains. The order of the runs is the one
# with the shorter wiring between the two ports.
proc tbs_dft::order_chain {items in_point out_point} {
  set domains [lsort -unique [lmap item $items {lindex $item 3}]]
  set best {}
  set best_length -1
  foreach order [tbs_dft::permutations $domains] {
    set ordered {}
    set position $in_point
    foreach domain $order {
      set run [tbs_dft::serpentine [lsearch -all -inline -exact -index 3 $items $domain] $position]
      lappend ordered {*}$run
      set position [lrange [lindex $run end] 1 2]
    }
    set points [list $in_point {*}[lmap item $ordered {lrange $item 1 2}] $out_point]
    set length [tbs_dft::path_length $points]
    if {$best_length < 0 || $length < $best_length} {
      set best $ordered
      set best_length $length
    }
  }
  return $best
}

proc tbs_dft::permutations {values} {
  if {[llength $values] <= 1} {
    return [list $values]
  }
  set result {}
  foreach value $values {
    foreach rest [tbs_dft::permutations [lsearch -all -inline -not -exact $values $value]] {
      lappend result [list $value {*}$rest]
    }
  }
  return $result
}

proc tbs_dft::stitch {} {
  variable chain_count
  variable chain_file
  variable lockup_master
  variable tie_high_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  # REMOVE EARLIER STITCHING
  set latches {}
  foreach inst [$block getInsts] {
    if {[string match tbs_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq $lockup_master} {
      lappend latches $inst
    }
  }
  foreach inst $latches {
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      tbs_dft::sweep_net $net
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[tbs_dft::inst_class $inst] ne "register" || ![tbs_dft::is_scan_master [$inst getMaster]]} {
      continue
    }
    set scan_in [$inst findITerm SCD]
    set net [$scan_in getNet]
    if {$net ne "NULL"} {
      $scan_in disconnect
      tbs_dft::sweep_net $net
    }
    set source [tbs_dft::clock_source [tbs_dft::clock_iterm $inst]]
    if {[llength $source] == 0} {
      utl::error FLW 912 "clock of [$inst getName] does not trace back to a port"
    }
    if {[lindex $source 1]} {
      utl::error FLW 913 "[$inst getName] is clocked on the falling edge of [lindex $source 0]"
    }
    lappend flops [list $inst {*}[tbs_dft::centre $inst] [lindex $source 0]]
  }
  if {[llength $flops] < $chain_count} {
    utl::error FLW 914 "only [llength $flops] scan flops found"
  }

  # SCAN ENABLE
  set enable_net [tbs_dft::input_port_net scan_enable]
  foreach item $flops {
    set enable [[lindex $item 0] findITerm SCE]
    if {[$enable getNet] ne $enable_net} {
      $enable connect $enable_net
    }
  }

  # PARTITION BY PLACEMENT
  # Regions are matched to the scan ports in x order, so chains do not cross.
  set regions [tbs_dft::bisect $flops $chain_count]
  set region_x {}
  foreach region $regions {
    set xs [lmap item $region {lindex $item 1}]
    lappend region_x [expr {[tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]}]
  }
  set port_x {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend port_x [lindex [tbs_dft::bterm_centre [$block findBTerm "scan_in\[$chain\]"]] 0]
  }
  set region_of_chain [dict create]
  foreach region_index [lsort -integer -indices $region_x] chain [lsort -integer -indices $port_x] {
    dict set region_of_chain $chain $region_index
  }

  # STITCH
  set lockup [$db findMaster $lockup_master]
  set tie_high [$db findMaster $tie_high_master]
  set lockup_count 0
  set wiring 0
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_name "scan_in\[$chain\]"
    set out_name "scan_out\[$chain\]"
    set in_point [tbs_dft::bterm_centre [$block findBTerm $in_name]]
    set out_point [tbs_dft::bterm_centre [$block findBTerm $out_name]]
    set ordered [tbs_dft::order_chain [lindex $regions [dict get $region_of_chain $chain]] $in_point $out_point]
    incr wiring [tbs_dft::path_length [list $in_point {*}[lmap item $ordered {lrange $item 1 2}] $out_point]]

    set net [tbs_dft::input_port_net $in_name "tbs_scan_in_buffer_$chain"]
    set previous {}
    set cells {}
    foreach item $ordered {
      lassign $item inst x y domain
      if {[llength $previous] > 0 && [lindex $previous 3] ne $domain} {
        # Lockup latch, open while the previous flop's clock is low, so it
        # holds that flop's bit through the high phase while the other tree's
        # edge arrives.
        set previous_inst [lindex $previous 0]
        set name "tbs_lockup_${chain}_$lockup_count"
        set latch [odb::dbInst_create $block $lockup $name]
        set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[tbs_dft::clock_iterm $previous_inst] getNet]
        [$latch findITerm RESET_B] connect $tie_net
        [tbs_dft::output_iterm $tie] connect $tie_net
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
          $cell setLocation [lindex $previous 1] [lindex $previous 2]
          $cell setPlacementStatus PLACED
        }
        lappend cells [list lockup [lindex $previous 3] $name]
        set net $latch_net
        incr lockup_count
      }
      [$inst findITerm SCD] connect $net
      set net [tbs_dft::q_net $inst]
      lappend cells [list flop $domain [$inst getName]]
      set previous $item
    }

    set hook [tbs_dft::output_port_hook $out_name "tbs_scan_out_buffer_$chain"]
    set old_net [$hook getNet]
    if {$old_net ne $net} {
      if {$old_net ne "NULL"} {
        $hook disconnect
        tbs_dft::sweep_net $old_net
      }
      $hook connect $net
    }
    lappend chains [list $chain $in_name $out_name $cells]
  }

  # CHAIN DEFINITION
  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  puts $channel "# Scan chains of tbs_top, written by flow/dft/scan_stitch.tcl."
  puts $channel "# A chain line gives index, scan input, scan output and its length in"
  puts $channel "# flops. Then one line per cell in shift order from the scan input: kind,"
  puts $channel "# clock port and instance name. A lockup latch is clocked by the clock of"
  puts $channel "# the flop before it and adds no shift cycle."
  set lengths {}
  foreach entry $chains {
    lassign $entry chain in_name out_name cells
    set length [llength [lsearch -all -exact -index 0 $cells flop]]
    lappend lengths $length
    puts $channel "chain $chain $in_name $out_name $length"
    foreach cell $cells {
      puts $channel [join $cell " "]
    }
  }
  close $channel

  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set millimetres [format %.1f [expr {$wiring / 1000.0 / [$block getDbUnitsPerMicron]}]]
  utl::info FLW 915 "scan chains: lengths [join $lengths { }], $lockup_count lockup latches, about $millimetres mm of scan wiring, written to $chain_file"
  if {$longest > 1.1 * $shortest} {
    utl::error FLW 916 "scan chain lengths $shortest to $longest differ by more than 10%"
  }
}

tbs_dft::stitch

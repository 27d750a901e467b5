# SRAM CLOCK PINS EARLY

# The plan takes the SRAM clock pins early on the tree (useful skew): the read
# path, with about 5.3 ns from clock to output at the slow corner, gains what
# the pin is early, and so does the hold of the SRAM inputs (up to about 1 ns
# at the slow corner). The tree builder instead balances its macro tree
# (SRAMs and clock gates) to the registers with chains of delay buffers. In
# run 015c the SRAM clock pins came 0.01 ns before to 0.24 ns after the
# register mean, the read path held the worst setup slack after the tree
# (-0.191 ns), and the SRAM inputs took most of the 771 hold buffers.
#
# Each SRAM's clock pin is therefore moved up its branch of the tree: to the
# first net above it whose driver's arrival, plus a clock buffer placed at the
# SRAM's clock pin, comes TBS_SRAM_CLOCK_EARLY before the mean register
# arrival. Buffers that are left without a load are removed. A second pass
# moves any pin that still arrives more than 0.1 ns late further up, with the
# delay that the first pass's buffer and its wire took.
# The procedures come from gate_balance.tcl, which is sourced first.

set sram_early $::env(TBS_SRAM_CLOCK_EARLY)
set sram_buffer_delay 0.13
set sram_max_fanout 8

# The driving output of a net, or NULL where a port drives it.
proc tbs_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tbs_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc tbs_is_clock_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# The nets from the SRAM's clock pin up to the clock port, each with the
# arrival at its driver's output.
proc tbs_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [tbs_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![tbs_is_clock_buffer $inst]} {
      break
    }
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend branch [list $net [tbs_clock_arrival $output]]
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

# Removes buffers whose output drives nothing, walking up from the net given.
proc tbs_remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [tbs_net_loads $net] == 0} {
    set driver [tbs_net_driver $net]
    if {$driver eq "NULL" || ![tbs_is_clock_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set net_name [$net getName]
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets $net_name]
    incr removed
    set net $input
  }
  return $removed
}

# A point outside the SRAM, beyond its rows' cut, in front of the clock pin.
proc tbs_pin_front {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set sram [[$iterm getInst] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2}]
  if {$y - [$sram yMin] < [$sram yMax] - $y} {
    set y [expr {double([$sram yMin]) / $dbu - 8.0}]
  } else {
    set y [expr {double([$sram yMax]) / $dbu + 8.0}]
  }
  return [list $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend srams $iterm
    }
  }
}

set moved 0
set removed 0
foreach pass {1 2} {
  set arrival [tbs_arrivals]
  set target [expr {[tbs_mean_arrival $arrival $registers] - $sram_early}]
  puts "TBS: SRAM clock pass $pass, target arrival [format %.3f $target] ns"
  foreach iterm $srams {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/A_CLK]
    set now [tbs_clock_arrival $pin]
    set late [expr {$now - $target}]
    puts "TBS: SRAM clock pass $pass, $name [format %+.3f $late] ns from target"
    if {$late <= ($pass == 1 ? 0.0 : 0.1)} {
      continue
    }
    set old [$iterm getNet]
    set branch [tbs_branch $iterm]
    # The second pass knows what the first one's buffer and wire took.
    set delay $sram_buffer_delay
    if {$pass == 2 && [llength $branch] > 1} {
      set delay [expr {$now - [lindex $branch 1 1]}]
    }
    set chosen NULL
    foreach step [lrange $branch 1 end] {
      lassign $step net time
      if {[tbs_net_loads $net] >= $sram_max_fanout} {
        continue
      }
      set chosen $net
      if {$time + $delay <= $target} {
        break
      }
    }
    if {$chosen eq "NULL"} {
      puts "TBS: SRAM clock pass $pass, $name has no net above it to move to"
      continue
    }
    set buffer tbs_sram_clock_$moved
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $buffer]
    set net [odb::dbNet_create $block ${buffer}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $chosen
    [$inst findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [tbs_pin_front $iterm] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    puts "TBS: SRAM clock pass $pass, $name moved to [$chosen getName]"
    incr moved
    incr removed [tbs_remove_unloaded $old]
  }
  estimate_parasitics -placement
}

set arrival [tbs_arrivals]
set mean [tbs_mean_arrival $arrival $registers]
foreach iterm $srams {
  set name [[$iterm getInst] getName]
  set early [expr {$mean - [tbs_clock_arrival [get_pins $name/A_CLK]]}]
  puts "TBS: SRAM clock $name [format %.3f $early] ns before the register mean"
}
puts "TBS: $moved SRAM clock pins moved up the tree, $removed buffers left without a load removed"

# CLOCK GATE BALANCE

# The tree builder hangs the clock gates on the macro tree with the SRAMs and
# balances the registers behind them only coarsely against the register tree.
# In run 013c's tree the filter registers of channel 3 were clocked 0.27 ns
# ahead of the mean register, and the filter stage lost about that much at
# sign-off. Each gate's clock input is therefore delayed by clock buffers
# until the mean arrival of its registers is within 50 ps of the register
# tree's mean. The SRAM clock pins are left to sram_early.tcl.
proc tbs_clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [sta::time_sta_ui [$path arrival]]
}

proc tbs_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tbs_clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tbs_arrivals {} {
  sta::worst_slack_cmd max
  set arrival [dict create]
  foreach pin [get_pins */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set arrival [[$iterm getInst] getName] [tbs_clock_arrival $pin]
    }
  }
  return $arrival
}

proc tbs_mean_arrival {arrival iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $arrival $name]} {
      set total [expr {$total + [dict get $arrival $name]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
set gates {}
foreach iterm [tbs_clock_sinks [[$block findBTerm clk_servo] getNet]] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend registers $iterm
  }
}

set inserted 0
foreach pass {1 2 3} {
  set arrival [tbs_arrivals]
  set target [tbs_mean_arrival $arrival $registers]
  puts "TBS: pass $pass, [llength $registers] registers on the clk_servo register tree, mean arrival [format %.3f $target] ns"
  foreach gate $gates {
    set gated [tbs_clock_sinks [[$gate findITerm GCLK] getNet]]
    set early [expr {$target - [tbs_mean_arrival $arrival $gated]}]
    puts "TBS: pass $pass, [$gate getName] with [llength $gated] registers [format %.3f $early] ns early"
    if {$pass == 3} {
      continue
    }
    set clock_pin [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set count [expr {int(($early + 0.05) / 0.11)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location $location -buffer_name tbs_gate_delay_$inserted
      incr inserted
    }
  }
  estimate_parasitics -placement
}
puts "TBS: $inserted delay buffers ahead of [llength $gates] clock gates"

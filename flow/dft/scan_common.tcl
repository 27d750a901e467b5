namespace eval tbs_dft {
  variable cell_class
  array set cell_class {}
  variable sync_modules {tbs_sync2 tbs_reset_sync}
  variable lockup_master sg13g2_dllrq_1
  variable tie_high_master sg13g2_tiehi
  variable port_buffer_master sg13g2_buf_4
  variable repository [file normalize [file join [file dirname [info script]] .. ..]]
}

# CELL CLASSES

# Classify a master once: buffer, inverter, register, clock_gate, memory,
# physical, tie or logic.
proc tbs_dft::master_class {master} {
  variable cell_class
  set name [$master getName]
  if {[info exists cell_class($name)]} {
    return $cell_class($name)
  }
  set class logic
  set liberty [sta::find_liberty_cell $name]
  if {[$master isBlock]} {
    set class memory
  } elseif {[$master getType] ne "CORE" || $liberty eq "NULL" || $liberty eq ""} {
    set class physical
  } elseif {[$liberty is_buffer]} {
    set class buffer
  } elseif {[$liberty is_inverter]} {
    set class inverter
  } elseif {[$master isSequential]} {
    set class clock_gate
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [tbs_dft::pin_property $name [$mterm getName] is_register_clock]} {
        set class register
      }
    }
  } elseif {[llength [tbs_dft::signal_mterms $master OUTPUT]] == 1 && [llength [tbs_dft::signal_mterms $master INPUT]] == 0} {
    set class tie
  }
  set cell_class($name) $class
  return $class
}

proc tbs_dft::pin_property {cell pin property} {
  set pins [get_lib_pins -quiet $cell/$pin]
  if {[llength $pins] == 0} {
    return 0
  }
  return [get_property [lindex $pins 0] $property]
}

proc tbs_dft::signal_mterms {master direction} {
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend result $mterm
    }
  }
  return $result
}

proc tbs_dft::inst_class {inst} {
  return [tbs_dft::master_class [$inst getMaster]]
}

proc tbs_dft::is_scan_master {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# First input and first output pin of a buffer or inverter.
proc tbs_dft::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tbs_dft::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tbs_dft::clock_iterm {inst} {
  set master [$inst getMaster]
  foreach mterm [tbs_dft::signal_mterms $master INPUT] {
    if {[tbs_dft::pin_property [$master getName] [$mterm getName] is_register_clock]} {
      return [$inst findITerm [$mterm getName]]
    }
  }
  return NULL
}

proc tbs_dft::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tbs_dft::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tbs_dft::iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tbs_dft::bterm_centre {bterm} {
  set location [$bterm getFirstPinLocation]
  if {[lindex $location 0]} {
    return [lrange $location 1 2]
  }
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
}

# PLACEMENT

proc tbs_dft::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split flops {inst x y domain} into parts of equal count by cutting the
# wider side of their bounding box at the proportional rank.
proc tbs_dft::bisect {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $items] * double($low_parts) / $parts))}]
  return [concat [tbs_dft::bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
                 [tbs_dft::bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# CLOCK DOMAINS

# Trace a clock pin back through buffers, inverters and clock gates to its
# port. Returns {port inverted}, or {} when the source is not a port.
proc tbs_dft::clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [tbs_dft::driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    switch [tbs_dft::inst_class $inst] {
      buffer {
        set net [[tbs_dft::input_iterm $inst] getNet]
      }
      inverter {
        set inverted [expr {!$inverted}]
        set net [[tbs_dft::input_iterm $inst] getNet]
      }
      clock_gate {
        set source NULL
        foreach gate_iterm [$inst getITerms] {
          if {[$gate_iterm isInputSignal] && [tbs_dft::pin_property [[$inst getMaster] getName] [[$gate_iterm getMTerm] getName] is_clock]} {
            set source $gate_iterm
          }
        }
        if {$source eq "NULL"} {
          return {}
        }
        set net [$source getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

# SYNCHRONIZERS

# Instance names of the synchronizer modules, read from the RTL so that
# flattened netlist names can be matched against them.
proc tbs_dft::sync_instance_names {} {
  variable repository
  variable sync_modules
  set names {}
  set pattern "\\m([join $sync_modules |])\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)\\s*\[(\[\]"
  foreach file [glob -nocomplain [file join $repository rtl *.sv] [file join $repository rtl *.v]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach {match module instance} [regexp -all -inline $pattern $text] {
      if {$instance ni $names} {
        lappend names $instance
      }
    }
  }
  return $names
}

# Path of the synchronizer instance that holds a leaf cell, or "".
proc tbs_dft::sync_prefix {inst_name instance_names} {
  set parts [split [string map {\\ {}} $inst_name] ./]
  set prefix {}
  foreach part [lrange $parts 0 end-1] {
    lappend prefix $part
    regsub {\[[0-9]+\]$} $part {} bare
    if {$part in $instance_names || $bare in $instance_names} {
      return [join $prefix .]
    }
  }
  return ""
}

# Registers inside synchronizers, split into early stages and last stages.
# An early stage reaches the D pin of another register of the same
# synchronizer within two gates (the synchronous clear sits between stages).
# Every stage but the last must feed only the next stage, so early stages
# stay out of the chains. In tbs_reset_sync that is the pulse catcher and the
# first synchronizing stage.
proc tbs_dft::sync_registers {} {
  set instance_names [tbs_dft::sync_instance_names]
  if {[llength $instance_names] == 0} {
    utl::error FLW 901 "no instance of [join $::tbs_dft::sync_modules { or }] found in the RTL"
  }
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[tbs_dft::inst_class $inst] ne "register"} {
      continue
    }
    set prefix [tbs_dft::sync_prefix [$inst getName] $instance_names]
    if {$prefix ne ""} {
      dict set members $inst $prefix
    }
  }
  set early {}
  set last {}
  dict for {inst prefix} $members {
    set reaches 0
    set frontier [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth <= 2 && !$reaches} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set class [tbs_dft::inst_class $load]
          if {$class eq "register"} {
            if {$load ne $inst && [[$iterm getMTerm] getName] eq "D"
                && [dict exists $members $load] && [dict get $members $load] eq $prefix} {
              set reaches 1
            }
          } elseif {$class in {buffer inverter logic}} {
            set output [tbs_dft::output_iterm $load]
            if {$output ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$reaches} {
      lappend early $inst
    } else {
      lappend last $inst
    }
  }
  return [list $early $last]
}

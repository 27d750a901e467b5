set mode $::env(READIN_MODE)
set corner $::env(READIN_CORNER)
set model $::env(READIN_LIB)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL readin $::mode $::corner: $message"
  incr failures
}

# BLOCK MODEL

read_liberty $model
read_verilog $::env(READIN_OUT)/tbs_chip.v
link_design tbs_top_chip
source $::env(READIN_OUT)/periods.tcl

# Each clock pin of the model carries the mean register arrival at its corner
# as the attribute tbs_register_arrival. The clock tree paths give the range.
set handle [open $model]
set text [read $handle]
close $handle
foreach {clock period} $periods($mode) {
  set pin_pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{(.*?)\n    \}}]
  if {![regexp $pin_pattern $text -> body]
      || ![regexp {tbs_register_arrival : ([-0-9.]+);} $body -> arrival($clock)]
      || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body -> earliest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body -> latest]} {
    puts "FAIL readin $mode $corner: no register arrival or clock tree path on $clock in $model"
    exit 1
  }
  puts "FIGURE readin_clock $mode $corner $clock period $period ns, chip latency $arrival($clock) ns (model tree $earliest to $latest ns)"
  if {$arrival($clock) < $earliest || $arrival($clock) > $latest} {
    fail "the register arrival of $clock lies outside the model's clock tree paths"
  }
}

# CHIP CONSTRAINTS

source $::env(READIN_SDC)

# CHECKS

# Every budgeted port must have a setup and a hold check in the model, and
# both must be met at the block's pin. An input that the model shows with no
# load and no arc ends unconnected in the block (ignored bits of the inbound
# word) and is only listed.
proc unloaded {text name} {
  set pattern [string map [list NAME [regsub -all {[][]} $name {\\&}]] {pin\("NAME"\) \{\s*direction : input;\s*capacitance : ([0-9.]+);\s*\}}]
  return [expr {[regexp $pattern $text -> load] && $load == 0.0}]
}

foreach {group direction ports} $checked_groups {
  set unused {}
  foreach port $ports {
    if {$direction eq "input" && [unloaded $text [get_full_name $port]]} {
      lappend unused [get_full_name $port]
    }
  }
  if {[llength $unused]} {
    puts "NOTE readin $mode $corner: $group: [llength $unused] inputs end unconnected in the block: $unused"
  }
  foreach check {max min} {
    set worst ""
    set worst_port ""
    set missing {}
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $unused} continue
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1]
      }
      if {![llength $paths]} {
        lappend missing $name
        continue
      }
      # one path a group, and a scan port has a group for each clock
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_port $name
        }
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    if {[llength $missing]} {
      fail "$group: [llength $missing] of [llength $ports] ports have no $kind check in the model: [lrange $missing 0 7]"
    }
    if {$worst eq ""} continue
    puts [format "FIGURE readin_slack %s %s %s %s worst %.3f ns at %s (%d ports)" \
      $mode $corner $group $kind $worst $worst_port [expr {[llength $ports] - [llength $unused]}]]
    if {$worst < 0} {
      fail "$group $kind slack [format %.3f $worst] ns at $worst_port"
    }
  }
}

foreach {group direction ports} $checked_groups {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  report_checks $option $ports -path_delay min_max -format full_clock > $::env(READIN_OUT)/${mode}_${corner}_$group.rpt
}

if {$failures} {
  puts "FAIL readin $mode $corner: $failures checks failed on $model"
  exit 1
}
puts "PASS readin timing $mode $corner"

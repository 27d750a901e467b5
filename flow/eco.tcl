source $::env(SCRIPTS_DIR)/load.tcl

# Two rounds on the routed database, each in a session of its own, since a
# session cannot drop constraints once read. The functional round repairs
# setup and hold on the functional constraints and writes 5_4_eco.odb. The
# shift round reads that database and the parasitics extracted from it, and
# repairs hold on the shift constraints: run 015c, repaired in the shift view
# only on the placed database, left five shift hold misses (-0.161 ns at the
# fast corner) and two scan_out output hold misses at sign-off.
set view $::env(TBS_ECO_VIEW)
if {$view eq "func"} {
  set input 5_3_fillcell.odb
  set loaded_sdc 5_1_grt.sdc
  set view_sdc $::env(TBS_FLOW_SDC)
  set spef 5_4_eco
  set output 5_4_eco.odb
  set after 5_4_eco_after
  set stem 5_4_eco
} elseif {$view eq "shift"} {
  set input 5_4_eco.odb
  set loaded_sdc 4_shift.sdc
  set view_sdc $::env(RESULTS_DIR)/4_shift.sdc
  set spef 5_4_eco_after
  set output 5_route.odb
  set after 5_5_eco_shift_after
  set stem 5_5_eco_shift
} else {
  error "TBS_ECO_VIEW is func or shift, not $view"
}
set ::clock_tree_built 1
load_design $input $loaded_sdc

set block [ord::get_db_block]
set setup_margin $::env(TBS_ECO_SETUP_MARGIN)
set hold_margin $::env(TBS_ECO_HOLD_MARGIN)

# ROUTED SLACK

# The SDC is read again once the extracted parasitics are in, as sign-off
# reads it, so that the port budgets count from the extracted tree's mean.
proc read_routed_spef {name} {
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_max.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_min.spef
}
read_routed_spef $spef
source $view_sdc
set_propagated_clock [all_clocks]

proc tbs_slack {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [tbs_slack] setup hold
puts "ECO $view before: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns -digits 3
if {$view eq "shift"} {
  report_check_types -min_delay -violators -format end
}

# LOAD ON SMALL DRIVERS

# In the kit's slow Liberty, every cell of drive 1 and sg13g2_nor2_2 may drive
# 300 fF, and every other cell 600 fF or more. Run 016a's sign-off found nine
# drive-1 registers over 300 fF at maximum RC (up to 321 fF), history capture
# and SRAM address registers by their SRAMs among them, although the tree's
# and global routing's repairs kept a 20% margin on the estimates. A driver
# with the 300 fF limit that carries more than 90% of it here takes the next
# size of its kind. The list is drawn against a limit lowered for the whole
# design, which is then raised above every cell's own again.
proc tbs_overloaded {} {
  set_max_capacitance 0.27 [current_design]
  with_output_to_variable text {report_check_types -max_capacitance -violators -format end}
  set_max_capacitance 100 [current_design]
  set overloaded {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> inst pin cap]} {
      set cell [get_cells $inst]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_(\d+)$} $master -> base drive]
          || !($drive == 1 || $master eq "sg13g2_nor2_2")} {
        continue
      }
      set larger ${base}_[expr {2 * $drive}]
      if {[llength [get_lib_cells -quiet $larger]]} {
        lappend overloaded [list $cell $larger $cap]
      } else {
        puts "ECO: $inst/$pin carries $cap pF, and $master has no larger size"
      }
    }
  }
  return $overloaded
}
set overloaded {}
if {$view eq "func"} {
  set overloaded [tbs_overloaded]
  puts "ECO: [llength $overloaded] drivers over 90% of a 300 fF load limit"
}
if {($view eq "shift" || $setup >= $setup_margin) && $hold >= $hold_margin && [llength $overloaded] == 0} {
  puts "ECO $view: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/$output
  foreach corner {max min} {
    file copy -force $::env(RESULTS_DIR)/${spef}_$corner.spef $::env(RESULTS_DIR)/${after}_$corner.spef
  }
  exit
}

# CELLS AND NETS BEFORE THE REPAIR

remove_fillers

# The router keeps the wires of every net, so a net whose pins are moved,
# resized or removed by the repair must lose its wire to be routed again.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# REPAIR ON EXTRACTED PARASITICS

# Setup is repaired by sizing and pin swaps only. Buffering builds its trees
# from the global routes that the routed database keeps, which miss pins on
# some nets, and stopped run 013c's first ECO with RSZ-0074. Nets that the
# repair changes are estimated from placement, and the extracted values are
# read over that estimate for the rest.
estimate_parasitics -placement
read_routed_spef $spef
global_route -start_incremental
foreach entry $overloaded {
  lassign $entry cell master cap
  puts "ECO: [get_full_name $cell] ($cap pF) resized to $master"
  replace_cell $cell [lindex [get_lib_cells $master] 0]
}
# The resizer's parasitics must be made again once cells are replaced, or its
# repair stops (EST-0104, run 016a2's first attempt).
if {[llength $overloaded]} {
  estimate_parasitics -placement
  read_routed_spef $spef
}
if {$view eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 400 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
  puts "ECO: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
lassign [tbs_slack] setup hold
puts "ECO $view after, estimated: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"

# WIRES OF THE CHANGED NETS

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient old_nets
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
      && $orient eq [$inst getOrient] && $old_nets eq $nets}]
    dict unset before $name
    if {$same} {
      continue
    }
    foreach net $old_nets {
      dict set changed $net 1
    }
  }
  foreach net $nets {
    dict set changed $net 1
  }
}
dict for {name entry} $before {
  foreach net [lindex $entry 3] {
    dict set changed $net 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $before] cells removed, wires of $destroyed nets destroyed"
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGED NETS

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$output

# SLACK AFTER THE REPAIR

# The database is written, so the router's patches no longer matter and the
# repaired database can be extracted in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(RESULTS_DIR)/${after}_max.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(RESULTS_DIR)/${after}_min.spef
read_routed_spef $after
source $view_sdc
set_propagated_clock [all_clocks]
lassign [tbs_slack] setup hold
puts "ECO $view after, extracted: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns -digits 3

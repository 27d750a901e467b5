source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(TBS_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(TBS_ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# ROUTED SLACK

proc read_routed_spef {} {
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_max.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_min.spef
}
read_routed_spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO before: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns -digits 3
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "ECO: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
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
read_routed_spef
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 400 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
  puts "ECO: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# SLACK AFTER THE REPAIR

# The database is written, so the router's patches no longer matter and the
# repaired database can be extracted in this session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(RESULTS_DIR)/5_4_eco_after_max.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(RESULTS_DIR)/5_4_eco_after_min.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_after_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_after_min.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "ECO after, extracted: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
report_tns -digits 3

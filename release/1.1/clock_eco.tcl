source $::env(SCRIPTS_DIR)/load.tcl

# A metal-only round on the routed database: each flop below hangs at the far
# end of a tree net that also drives leaf buffers, and its clock pin missed the
# 150 ps slew limit at the typical corner in run 021 (152.07 ps). The flop is
# moved onto the nearest leaf net of the same clock that has room under the
# Liberty fanout limit of 8, and only the two nets are routed again. The
# output is 6_1_fill.odb, which the final report reads in place of the copy of
# 5_route.odb that the stock fill step would make.
set ::clock_tree_built 1
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set moves [list \
  [list {u_channel2.u_history.read_capture\[24\]$_DFF_PN0_} CLK] \
]
set max_sinks 8

# LEAF NETS OF EACH CLOCK

proc tbs_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tbs_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tbs_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MOVES

# The incremental router is started ahead of the edits, so that it sees every
# net whose pins change.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set source [$iterm getNet]
  set source_name [$source getName]
  set source_driver [tbs_net_driver $source]
  if {![regexp {^clknet_\d+_\d+_\d+_(.+)$} $source_name -> clock]
      || ![string match clkbuf_* [[$source_driver getInst] getName]]} {
    error "clock ECO: $inst_name/$pin_name is on $source_name, not on an inner net of a clock tree"
  }
  lassign [tbs_pin_center $iterm] x y

  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match "clknet_leaf_*_$clock" $name] || [tbs_sink_count $net] >= $max_sinks} {
      continue
    }
    set driver [tbs_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [tbs_pin_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock ECO: no leaf net of $clock with fewer than $max_sinks sinks"
  }
  lassign [tbs_pin_center $source_driver] source_x source_y
  set source_distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
  set units [$block getDbUnitsPerMicron]
  puts [format "clock ECO: %s/%s from %s (%d sinks, driver %.1f um away) to %s (%d sinks, driver %.1f um away)" \
    $inst_name $pin_name $source_name [tbs_sink_count $source] [expr {double($source_distance) / $units}] \
    [$best getName] [tbs_sink_count $best] [expr {double($best_distance) / $units}]]
  lappend touched $source $best
  $iterm disconnect
  $iterm connect $best
}

# ROUTE THE TWO NETS AGAIN

# Fillers stay, since no cell moves. The router keeps every other wire, so
# only the nets whose pins changed lose theirs.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set stem 5_6_clock_eco
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# SLEW AND SLACK AFTER THE ROUND

# Extracted at maximum RC for the slow corner, as the functional ECO is, once
# the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(RESULTS_DIR)/${stem}_max.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(RESULTS_DIR)/${stem}_min.spef
read_spef -corner slow $::env(RESULTS_DIR)/${stem}_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/${stem}_min.spef
source $::env(TBS_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach move $moves {
  lassign $move inst_name pin_name
  report_checks -path_delay max -to [get_pins "$inst_name/D"] -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay max -from [get_pins "$inst_name/$pin_name"] -format end
  report_checks -path_delay min -to [get_pins "$inst_name/D"] -format end
}
puts "clock ECO: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"

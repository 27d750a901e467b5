source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_stage $::env(TBS_STAGE)
read_db $::env(RESULTS_DIR)/$db_stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TBS_FLOW)/corner_rc.tcl

# Timing is read in the functional mode, with both test pins held at 0, on
# propagated clocks once the tree is built.
unset -nocomplain ::env(TBS_SCAN_FREE)
set ::clock_tree_built [expr {$db_stage ne "3_place"}]
source $::env(TBS_ROOT)/constraints/tbs_func.sdc
switch $db_stage {
  3_place - 4_cts { estimate_parasitics -placement }
  5_1_grt { estimate_parasitics -global_routing }
  default { read_spef $::env(RESULTS_DIR)/$db_stage.spef }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/${db_stage}_tbs.rpt
set report [open $report_file w]

proc figure {name value} {
  global report
  puts "FIGURE $name $value"
  puts $report "FIGURE $name $value"
}

proc warning {text} {
  global report
  puts "WARNING TBS: $text"
  puts $report "WARNING TBS: $text"
}

proc path_slacks {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args] {
    lappend slacks [get_property $path slack]
  }
  return [lsort -real $slacks]
}

# SLACK BY CLOCK

foreach clock {clk_servo clk_fabric} {
  set setup [path_slacks -path_group $clock -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [path_slacks -path_group $clock -path_delay max -scenes slow -group_path_count 1]
  set hold [path_slacks -path_group $clock -path_delay min -scenes fast -group_path_count 1]
  set tns 0.0
  foreach slack $setup { set tns [expr {$tns + $slack}] }
  figure ${clock}_setup_wns_ns [format %.3f [lindex $worst 0]]
  figure ${clock}_setup_tns_ns [format %.2f $tns]
  figure ${clock}_setup_failing_endpoints [llength $setup]
  figure ${clock}_hold_wns_fast_ns [format %.3f [lindex $hold 0]]
}

# The crossings and the raw resets are bounded by set_max_delay.
set bounded [concat \
  [path_slacks -from [get_clocks clk_servo] -to [get_clocks clk_fabric] -path_delay max -scenes slow -group_path_count 1] \
  [path_slacks -from [get_clocks clk_fabric] -to [get_clocks clk_servo] -path_delay max -scenes slow -group_path_count 1] \
  [path_slacks -from [get_ports {rst_servo_n rst_fabric_n}] -path_delay max -scenes slow -group_path_count 1]]
figure max_delay_wns_ns [format %.3f [lindex [lsort -real $bounded] 0]]

# SLACK BY PIPELINE STAGE

# Position-pipeline registers carry their stage in the name (s<N>_), so the
# endpoints are grouped by that prefix wherever the register sits. Registers
# that keep names of their own are placed by the release's stage table, which
# also lists the stages that must have a figure.
set table_file [expr {[info exists ::env(TBS_STAGE_TABLE)] ? $::env(TBS_STAGE_TABLE) : "$::env(TBS_FLOW)/stages.txt"}]
set table_handle [open $table_file]
set expected {}
set table {}
foreach line [split [read $table_handle] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  if {[lindex $line 0] eq "stages"} {
    set expected [lrange $line 1 end]
  } else {
    lappend table {*}$line
  }
}
close $table_handle

# The table matches a base name, without escapes, bit indices, the synthesis
# suffix ($_DFF_PN0_) or a clone number. Channel registers that neither rule
# places are listed for review.
set stages {}
set matched {}
set unplaced {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {(?:^|[./])s([0-9]+)_[^./]*$} $name -> stage]} {
    dict lappend stages $stage $cell
    continue
  }
  set base [regsub {(\$|_clone).*$} [regsub -all {\[[0-9]+\]} [string map {\\ {}} $name] {}] {}]
  set stage ""
  foreach {pattern entry} $table {
    if {[string match $pattern $base]} {
      set stage $entry
      dict incr matched $pattern
      break
    }
  }
  if {$stage eq "" && [regsub {^u_channel[0-9]+[.]} $base {u_channel*.} base]} {
    dict incr unplaced $base
  } elseif {$stage ne "" && $stage ne "-"} {
    dict lappend stages $stage $cell
  }
}

foreach stage [lsort -integer -unique [concat $expected [dict keys $stages]]] {
  set cells {}
  set value none
  if {[dict exists $stages $stage]} {
    set cells [dict get $stages $stage]
    # Only the data paths of the servo clock count, not the reset recovery checks.
    set slack [path_slacks -to $cells -path_group clk_servo -path_delay max -scenes slow -group_path_count 1]
    if {[llength $slack]} {
      set value [format %.3f [lindex $slack 0]]
    }
  }
  figure stage_s${stage}_setup_wns_ns "$value ([llength $cells] registers)"
}

dict for {base count} $unplaced {
  warning "$base ($count registers) has no stage prefix and no entry in $table_file"
}
foreach {pattern entry} $table {
  if {![dict exists $matched $pattern]} {
    warning "stage table entry $pattern matches no register"
  }
}

# SRAM CLOCKS

# The SRAM clock pins are meant to be early on the tree. Each one's latency is
# read from the capture side of a path into its address pin, against the mean
# arrival at the registers, at the slow corner.
if {$::clock_tree_built} {
  set mean [mean_clock_arrival clk_servo slow]
  foreach sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] {
    sta::redirect_string_begin
    report_checks -to [get_pins "[get_full_name $sram]/A_ADDR\[0\]"] -path_delay max -scenes slow -format full
    set text [sta::redirect_string_end]
    set latencies [regexp -all -inline -line {^\s+([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    set latency [lindex $latencies end]
    figure sram_clock_lead_ns_[regsub -all {[.\[\]]} [get_full_name $sram] _] [format %.3f [expr {$mean - $latency}]]
  }
  figure clk_servo_mean_arrival_ns [format %.3f $mean]
}

# WORST PATHS

foreach clock {clk_servo clk_fabric} {
  puts $report "\nWorst setup paths of $clock at the slow corner"
  foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1] {
    set line [format "%8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $line
  }
}
report_checks -path_group clk_servo -path_delay max -scenes slow -format full_clock_expanded > $::env(REPORTS_DIR)/${db_stage}_tbs_worst_servo.rpt
report_checks -path_group clk_fabric -path_delay max -scenes slow -format full_clock_expanded > $::env(REPORTS_DIR)/${db_stage}_tbs_worst_fabric.rpt

# AREA AND DENSITY

# Cell area counts standard cells without fill or decap, plus the SRAMs, over
# the area of the L core.
set split_y [expr {round($::env(TBS_ARM_SPLIT_Y) * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set arm_cells {lower 0.0 upper 0.0}
set arm_macros {lower 0.0 upper 0.0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set arm [expr {([$box yMin] + [$box yMax]) / 2 < $split_y ? "lower" : "upper"}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set arm_macros $arm [expr {[dict get $arm_macros $arm] + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict set arm_cells $arm [expr {[dict get $arm_cells $arm] + $area}]
  }
}

set core_area $::env(TBS_CORE_L_AREA)
figure placed_cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure utilization_l_core_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The arms split at the notch's core edge: the lower arm spans the full width.
lassign $::env(CORE_AREA) left bottom right
set lower_area [expr {($right - $left) * ($::env(TBS_ARM_SPLIT_Y) - $bottom)}]
set upper_area [expr {$core_area - $lower_area}]
foreach {arm area} [list lower $lower_area upper $upper_area] {
  set free [expr {$area - [dict get $arm_macros $arm]}]
  figure ${arm}_arm_density_pct [format %.1f [expr {100.0 * [dict get $arm_cells $arm] / $free}]]
}

# Where each top-level unit landed, judged by the cells that keep its name
# (registers, mostly): their centroid and their share in the lower arm.
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {![dict exists $units $unit]} { dict set units $unit {0.0 0.0 0.0 0.0} }
  lassign [dict get $units $unit] sum sum_x sum_y lower
  set lower [expr {$lower + ($y < $split_y ? $area : 0.0)}]
  dict set units $unit [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}] $lower]
}
dict for {unit sums} $units {
  lassign $sums sum sum_x sum_y lower
  if {$sum < 2000.0 * $dbu * $dbu} continue
  figure unit_$unit "centroid [format %.0f [expr {$sum_x / $sum / $dbu}]] [format %.0f [expr {$sum_y / $sum / $dbu}]] um, [format %.0f [expr {100.0 * $lower / $sum}]]% in the lower arm"
}

set gates [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
figure clock_gates $gates

close $report
puts "Report in $report_file"

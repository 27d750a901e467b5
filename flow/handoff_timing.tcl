source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The slow view is written at maximum and the fast view at minimum wire RC,
# as sign-off times them: the routed database's last extraction, scaled by
# the ECO. On the nominal SPEF the slow view read the worst internal path
# 0.18 ns better than sign-off (run 016b2).
set rc_side [dict get {slow max fast min} $::env(CORNERS)]
read_spef $::env(RESULTS_DIR)/5_5_eco_shift_after_$rc_side.spef

# TIMING VIEW

# One corner is loaded in this session, because with several loaded the fast
# view takes the slow corner's clock-to-output and hides hold misses at the
# chip's level. The view keeps the tree's insertion delay and no source
# latency.
set mode $::env(TBS_HANDOFF_MODE)
set corner $::env(CORNERS)
set handoff $::env(TBS_HANDOFF)
unset -nocomplain ::env(TBS_SCAN_FREE)
set ::clock_tree_built 1
source $::env(TBS_ROOT)/constraints/tbs_$mode.sdc
set_clock_latency -source 0 [all_clocks]

# CONSTRAINTS

# Written standalone: write_sdc resolves the mean-arrival reference pins into
# plain -reference_pin options, so no file outside the hand-off is sourced.
if {$corner eq "slow"} {
  write_sdc $handoff/tbs_top_$mode.sdc
}

# CLOCK ARRIVALS

# Each register's arrival is the midpoint of its early and late latency, as
# the port budgets count it. The SRAM clock pins are listed apart.
set figures [open $::env(REPORTS_DIR)/7_handoff_clocks_${mode}_$corner.txt w]
set macro_cells [::clock_arrival::macros]
set all_sinks [::clock_arrival::latencies]
set register_means {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach kind {registers macros} {
    set times {}
    if {[dict exists $all_sinks $clock]} {
      dict for {pin corners} [dict get $all_sinks $clock] {
        set is_macro [expr {[[[$pin instance] cell] name] in $macro_cells}]
        if {$is_macro == ($kind eq "macros")} {
          lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$kind eq "registers"} {
      dict set register_means $clock $mean
    }
    set line [format "clock %s mode %s corner %s %s %d mean %.3f min %.3f max %.3f" \
      $clock $mode $corner $kind [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $figures $line
    puts "FIGURE $line"
  }
}
close $figures

# TIMING MODEL

# The model is written with ideal drivers at the inputs, because
# write_timing_model counts the clock port's driving cell into every arc and
# the chip's own drivers are added again at its level.
set_drive 0 [all_inputs]
set model $handoff/[expr {$mode eq "func" ? "tbs_top_$corner.lib" : "tbs_top_shift_$corner.lib"}]
write_timing_model -scene $corner $model

# The port budgets count from the mean register arrival, which the model's
# clock tree paths do not give (their minimum is the early SRAM clock pins).
# Each clock pin therefore carries it as a user attribute, defined once in the
# library, for the chip's own clock latency.
set handle [open $model]
set text [read $handle]
close $handle
set header "library (tbs_top) {\n  define(tbs_register_arrival, pin, float);"
if {[regsub {library \(tbs_top\) \{} $text $header text] != 1} {
  utl::error FLW 910 "no library group in $model"
}
dict for {clock mean} $register_means {
  set pattern [string map [list CLOCK $clock] {(pin\("CLOCK"\) \{\s*direction : input;\s*clock : true;)}]
  set attribute [format "\\1\n      tbs_register_arrival : %.5f;" $mean]
  if {[regsub $pattern $text $attribute text] != 1} {
    utl::error FLW 911 "no clock pin $clock in $model"
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

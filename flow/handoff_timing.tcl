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
set sdc $::env(TBS_ROOT)/constraints/tbs_$mode.sdc

# CONSTRAINTS

# The standalone SDC is written in a session of its own (TBS_HANDOFF_PART
# sdc, at the slow corner), from the block's SDC as signed off, driving cells
# included. write_sdc resolves the mean-arrival reference pins into plain
# -reference_pin options, so no file outside the hand-off is sourced.
if {$::env(TBS_HANDOFF_PART) eq "sdc"} {
  source $sdc
  set_clock_latency -source 0 [all_clocks]
  write_sdc $handoff/tbs_top_$mode.sdc
  puts "FIGURE handoff sdc $mode written"
  exit
}

# The timing views are written with ideal drivers at the inputs, because
# write_timing_model counts an input's driving cell into every arc, the clock
# ports' too, and the chip adds its own drivers at its level. In OpenSTA
# neither set_drive 0 nor set_input_transition 0 takes a driving cell off a
# port (a one-buffer test gave 0.032 ns at the port after both), so the
# SDC's set_driving_cell is not applied in this session at all.
rename set_driving_cell tbs_set_driving_cell
proc set_driving_cell {args} {}
source $sdc
rename set_driving_cell {}
rename tbs_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]

# Every input must then have a zero transition at the pin.
set driven {}
foreach port [all_inputs] {
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    if {[get_property $port $property] != 0} {
      lappend driven [get_full_name $port]
      break
    }
  }
}
if {[llength $driven]} {
  utl::error FLW 912 "[llength $driven] inputs have a transition in the $mode $corner view: [lrange $driven 0 4]"
}
puts "FIGURE handoff ideal inputs $mode $corner [llength [all_inputs]]"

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

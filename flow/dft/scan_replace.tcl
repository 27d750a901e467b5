source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

# KEEP EARLY SYNCHRONIZER STAGES
# scan_replace skips dont_touch cells. Every synchronizer stage but the last
# stays a plain flop, so no chain passes through or ends on one.
lassign [tbs_dft::sync_registers] early_stages last_stages
if {[llength $early_stages] == 0} {
  utl::error FLW 902 "no synchronizer stage found in the netlist"
}
set held {}
foreach inst $early_stages {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# SWAP
scan_replace

foreach inst $held {
  $inst setDoNotTouch 0
}

# CHECK THE SWAP
set scan_count 0
set plain {}
foreach inst [$block getInsts] {
  if {[tbs_dft::inst_class $inst] ne "register"} {
    continue
  }
  set master [$inst getMaster]
  if {[tbs_dft::is_scan_master $master]} {
    incr scan_count
    if {[$master getName] eq "sg13g2_sdfbbp_1"} {
      utl::error FLW 903 "[$inst getName] was given the dont_use cell sg13g2_sdfbbp_1"
    }
  } elseif {$inst ni $early_stages} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 904 "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 905 "scan_replace: $scan_count scan flops, [llength $early_stages] early synchronizer stages kept, [llength $last_stages] last stages swapped"

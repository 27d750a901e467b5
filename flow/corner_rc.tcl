# WIRE RC OF THE SIGN-OFF CORNERS

# The platform's wire and via values are nominal, while sign-off times the
# slow corner at maximum and the fast corner at minimum wire RC, 11% either
# side. On run 016b's routed database the estimates at nominal RC left a
# register-read path 0.26 ns short at sign-off that placement had shown 0.46 ns
# inside the period, and hold repaired at nominal RC lost up to 0.02 ns at
# minimum RC. The platform's commands are therefore issued again for each
# corner with their resistance and capacitance scaled.
set rc_channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_channel] "\n"]
close $rc_channel

foreach {rc_corner rc_factor} {slow 1.11 fast 0.89} {
  set rc_commands 0
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
      continue
    }
    set scaled {}
    set scale_next 0
    foreach word $arguments {
      if {$scale_next} {
        lappend scaled [expr {$word * $rc_factor}]
        set scale_next 0
        continue
      }
      lappend scaled $word
      set scale_next [expr {$word in {-resistance -capacitance}}]
    }
    $command {*}$scaled -corner $rc_corner
    incr rc_commands
  }
  if {$rc_commands == 0} {
    error "corner_rc.tcl: no wire RC command read from $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "TBS: $rc_commands wire RC settings of the $rc_corner corner scaled by $rc_factor"
}

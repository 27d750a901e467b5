# NOTCH OBSTRUCTIONS

# The final report deletes every routing obstruction before it writes the DEF,
# but the obstructions that the polygon die puts over the notch are the
# system's own and refuse deletion (ODB-1111). They are skipped here and stay.
rename ::odb::dbObstruction_destroy ::odb::tbs_destroy_obstruction
proc ::odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb::tbs_destroy_obstruction $obstruction
  }
}

# SUPPLY CONNECTIONS

# Fill cells and antenna diodes arrive after the last global_connect.
global_connect

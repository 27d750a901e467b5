# SCAN FLOPS

# Scan replacement must come before the power grid, because scan_replace
# crashes on a design that already has one.
set scan_replace $::env(TBS_FLOW)/dft/scan_replace.tcl
if {[file exists $scan_replace]} {
  source $scan_replace
} else {
  puts "WARNING TBS: $scan_replace is missing, the design is floorplanned WITHOUT SCAN FLOPS"
}

# SRAM CAPTURE REGISTERS

source $::env(TBS_FLOW)/place_captures.tcl

# REGISTER CLONES

# Clones come first, so that the chains are stitched through them as well.
set clone_registers $::env(TBS_FLOW)/dft/clone_registers.tcl
if {[file exists $clone_registers]} {
  source $clone_registers
} else {
  puts "WARNING TBS: $clone_registers is missing, NO REGISTERS ARE CLONED and fanout is not repaired"
}

# SCAN CHAINS

set scan_stitch $::env(TBS_FLOW)/dft/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "WARNING TBS: $scan_stitch is missing, the SCAN CHAINS ARE NOT STITCHED"
}

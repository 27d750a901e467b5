# SRAM CHANNELS

# Global placement and legalization treat the channels' partial blockages as
# full ones. Run 013c's channels stayed empty, and its capture registers and
# hold buffers were legalized outside the pairs, up to 290 um from their pins,
# which left 61 read pins over their load limit. With global placement done,
# the channels are opened to the cells that belong there.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend channels $blockage
  }
}
foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}
puts "TBS: [llength $channels] SRAM channel blockages removed"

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

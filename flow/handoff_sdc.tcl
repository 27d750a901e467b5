read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(TBS_SRAM_LIB)
read_verilog $::env(TBS_HANDOFF)/tbs_top.v
link_design tbs_top

# STANDALONE SDC

# The SDC is read against the delivered netlist and the kit's Liberty only.
# The make rule fails the hand-off on any warning or error of this session.
set mode $::env(TBS_SDC_MODE)
read_sdc $::env(TBS_HANDOFF)/tbs_top_$mode.sdc
set clocks [llength [all_clocks]]
puts "FIGURE handoff_sdc $mode clocks $clocks"
if {$clocks != 2} {
  puts "FAIL handoff_sdc: tbs_top_$mode.sdc defines $clocks clocks"
  exit 1
}
puts "PASS handoff_sdc $mode"

# A read port has about 1.6 ns after the macro's clock to output, so each
# register that takes an output pin directly is moved to that pin, in the
# pair's channel, before the chains are stitched. Global placement left run
# 013b's history captures three wire buffers away (-0.47 ns after the tree).
# Detailed placement legalizes them where they land.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set clearance [expr {round(($::env(TBS_SRAM_HALO) + 1.0) * $dbu)}]
set moved 0

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    continue
  }
  set box [$sram getBBox]
  set sram_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {$register eq $sram || ![[$register getMaster] isSequential]} {
        continue
      }
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      if {$pin_y > $sram_middle} {
        set y [expr {[$box yMax] + $clearance}]
      } else {
        set y [expr {[$box yMin] - $clearance - $height}]
      }
      $register setLocation [expr {$pin_x - $width / 2}] $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "TBS: $moved SRAM capture registers moved to their pins"

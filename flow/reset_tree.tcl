# RESET TREES

# The resizer builds the reset fanout trees from its smallest buffers, with
# slews up to 1.6 ns on 250 fF, and the setup repair does not work on recovery
# checks. Run 013c missed recovery by 0.30 ns at the far registers of the servo
# reset. The inner buffers of every tree behind a reset synchronizer, and the
# test bypass mux at its root, are therefore given a strong drive here.
set block [ord::get_db_block]
set reset_cells [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {[string match {u_reset_*.stage2*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$iterm getNet] 1]
      }
    }
  }
}

while {[llength $nets]} {
  lassign [lindex $nets 0] net first
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [expr {$first ? {^sg13g2_(buf|mux2)_\d+$} : {^sg13g2_buf_\d+$}}]
    if {![regexp $kind $master] || [dict exists $reset_cells [$inst getName]]} {
      continue
    }
    dict set reset_cells [$inst getName] $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] 0]
      }
    }
  }
}

# Leaves drive a few registers each and keep their size, since only the long
# nets between the levels of a tree were slow.
set resized 0
dict for {name master} $reset_cells {
  set inst [$block findInst $name]
  set inner 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $reset_cells [[$load getInst] getName]] && [$load getInst] ne $inst} {
          set inner 1
        }
      }
    }
  }
  if {[string match sg13g2_mux2_* $master]} {
    set strong sg13g2_mux2_2
  } else {
    set strong sg13g2_buf_4
  }
  if {$inner && $master ni [list $strong sg13g2_buf_8 sg13g2_buf_16]} {
    replace_cell [get_cells $name] $strong
    incr resized
  }
}
puts "TBS: [dict size $reset_cells] cells in the reset trees, $resized inner ones given a strong drive"

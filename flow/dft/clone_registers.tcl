source [file join [file dirname [info script]] scan_common.tcl]

namespace eval tbs_dft {
  variable fanout_limit 20
  variable cluster_size 16
  variable inverter_master sg13g2_inv_2
}

# Loads of a register at the far side of its buffer and inverter trees, as
# {object x y parity kind}. Parity is against Q. Scan inputs and lockup
# latches are kind scan, because stitching rebuilds them.
proc tbs_dft::far_loads {inst tree_name} {
  upvar 1 $tree_name tree
  set leaves {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set parity [expr {[[$output getMTerm] getName] eq "Q_N"}]
    set pending [list [list [$output getNet] $parity]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry net parity
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend leaves [list $bterm {*}[tbs_dft::bterm_centre $bterm] $parity port]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set class [tbs_dft::inst_class $load]
        if {$class in {buffer inverter}} {
          set next [[tbs_dft::output_iterm $load] getNet]
          lappend tree [$load getName]
          if {$next ne "NULL"} {
            lappend pending [list $next [expr {$class eq "inverter" ? !$parity : $parity}]]
          }
        } elseif {$class eq "physical"} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "SCD" || [string match tbs_lockup_* [$load getName]]} {
          lappend leaves [list $iterm {*}[tbs_dft::iterm_centre $iterm] $parity scan]
        } else {
          lappend leaves [list $iterm {*}[tbs_dft::iterm_centre $iterm] $parity logic]
        }
      }
    }
  }
  return $leaves
}

proc tbs_dft::centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc tbs_dft::place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Split the loads of one register into clusters of at most cluster_size by
# location. The cluster nearest the register stays with it, and every other
# cluster gets a clone at its centroid.
proc tbs_dft::clone_register {inst leaves tree} {
  variable cluster_size
  variable inverter_master
  set block [ord::get_db_block]
  set logic [lsearch -all -inline -exact -index 4 $leaves logic]
  set ports [lsearch -all -inline -exact -index 4 $leaves port]
  set count [expr {int(ceil(double([llength $logic] + [llength $ports]) / $cluster_size))}]
  set clusters [tbs_dft::bisect $logic $count]
  set home [tbs_dft::centre $inst]
  set nearest 0
  set nearest_distance -1
  set index 0
  foreach cluster $clusters {
    if {[llength $cluster] > 0} {
      set distance [tbs_dft::distance $home [tbs_dft::centroid $cluster]]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    incr index
  }

  set master [$inst getMaster]
  set clone_count 0
  set index 0
  foreach cluster $clusters {
    if {$index == $nearest || [llength $cluster] == 0} {
      incr index
      continue
    }
    incr index
    set suffix 1
    while {[$block findInst "[$inst getName]_clone$suffix"] ne "NULL"} {
      incr suffix
    }
    set clone [odb::dbInst_create $block $master "[$inst getName]_clone$suffix"]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ne "SCD" && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $name] connect [$iterm getNet]
      }
    }
    set centre [tbs_dft::centroid $cluster]
    tbs_dft::place_at $clone $centre
    set true_net [odb::dbNet_create $block "[$clone getName]_q"]
    [$clone findITerm Q] connect $true_net
    set inverted_net NULL
    foreach leaf $cluster {
      lassign $leaf iterm x y parity
      if {$parity} {
        if {$inverted_net eq "NULL"} {
          set inverted_net [odb::dbNet_create $block "[$clone getName]_q_n"]
          if {[$clone findITerm Q_N] ne "NULL"} {
            [$clone findITerm Q_N] connect $inverted_net
          } else {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] "[$clone getName]_inv"]
            [tbs_dft::input_iterm $inverter] connect $true_net
            [tbs_dft::output_iterm $inverter] connect $inverted_net
            tbs_dft::place_at $inverter $centre
          }
        }
        $iterm disconnect
        $iterm connect $inverted_net
      } else {
        $iterm disconnect
        $iterm connect $true_net
      }
    }
    incr clone_count
  }

  # BUFFERS LEFT WITHOUT LOADS
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [lsort -unique $tree] {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        continue
      }
      set net [[tbs_dft::output_iterm $buffer] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net getITermCount] > 1)} {
        continue
      }
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set changed 1
    }
  }
  return $clone_count
}

set block [ord::get_db_block]
lassign [tbs_dft::sync_registers] early_stages last_stages
set synchronizers [concat $early_stages $last_stages]

# CLONE
# A register is cloned when its logic loads and its own scan load exceed the
# limit. Clones load the D nets upstream, so the search repeats.
set added 0
set cloned 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set worst 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {[tbs_dft::inst_class $inst] ne "register"} {
      continue
    }
    set tree {}
    set leaves [tbs_dft::far_loads $inst tree]
    set load_count [expr {[llength [lsearch -all -exact -index 4 $leaves logic]] + [llength [lsearch -all -exact -index 4 $leaves port]] + 1}]
    set worst [expr {max($worst, $load_count)}]
    if {$load_count <= $tbs_dft::fanout_limit} {
      continue
    }
    if {$inst in $synchronizers || ![tbs_dft::is_scan_master [$inst getMaster]]} {
      utl::warn FLW 920 "[$inst getName] drives $load_count loads but is a synchronizer stage and is not cloned"
      continue
    }
    lappend candidates [list $inst $leaves $tree]
  }
  utl::info FLW 921 "clone pass $pass: worst register fanout $worst, [llength $candidates] registers over $tbs_dft::fanout_limit"
  if {[llength $candidates] == 0} {
    break
  }
  foreach candidate $candidates {
    incr added [tbs_dft::clone_register {*}$candidate]
    incr cloned
  }
}
utl::info FLW 922 "register cloning: $cloned registers, $added clones added"
if {[llength $candidates] > 0} {
  utl::warn FLW 923 "registers may still drive more than $tbs_dft::fanout_limit loads after $pass passes"
}

# RESTITCH
# Each clone joins a chain as a scan flop of its own, so it is loaded and
# observed like its original and the chain file lists it. If the chains were
# stitched before cloning, they are built again from placement.
set stitched 0
foreach inst [$block getInsts] {
  if {[tbs_dft::inst_class $inst] eq "register" && [tbs_dft::is_scan_master [$inst getMaster]]
      && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {$stitched} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# LEGALIZE
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement

set block [ord::get_db_block]
set chain_count 16
set band_height 5.4      ;# serpentine band within a chain's strip

# DOMAINS
# Every chain stays inside one clock domain, so none needs a lockup latch.
set domains {}
foreach clock {core_clk mac_clk ring_clk} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domains $clock $flops
}

# Flop whose D pin is the only load on the net from QN of FLOP, through
# buffers and inverters; empty if there is none
proc sync_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : {}}]
    }
    if {![regexp {^(INV|BUF)x} $master]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# CHAINS PER DOMAIN
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $total} {
  utl::error FLW 932 "[expr {$scan_flops - $total}] scan flops are on no functional clock"
}
set shares {}
set given 0
dict for {clock flops} $domains {
  set exact [expr {double($chain_count - [dict size $domains]) * [llength $flops] / $total}]
  dict set shares $clock [expr {1 + int($exact)}]
  lappend remainders [list $clock [expr {$exact - int($exact)}]]
  incr given [dict get $shares $clock]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given == $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr given
}

# ORDER
# A synchronizer's first stage is always followed by the stage that it
# feeds, so that no chain ends on it and it drives no other flop.
set chains {}
dict for {clock flops} $domains {
  set member {}
  foreach flop $flops {
    dict set member $flop 1
  }
  # Synchronizer units go first, or a later stage could be taken alone
  set units {}
  foreach flop $flops {
    if {![string match *stage1_q* [$flop getName]]} {
      continue
    }
    set unit [list $flop]
    dict unset member $flop
    set next [sync_successor $flop]
    while {$next ne {} && [dict exists $member $next]} {
      lappend unit $next
      dict unset member $next
      set next [sync_successor $next]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $unit]
  }
  foreach flop [dict keys $member] {
    lassign [$flop getLocation] x y
    lappend units [list $x $y [list $flop]]
  }

  # Strips by x, serpentine over bands of rows inside each strip
  set units [lsort -integer -index 0 $units]
  set strips [dict get $shares $clock]
  set per_strip [expr {double([llength $flops]) / $strips}]
  set taken 0
  set strip 0
  set groups [lrepeat $strips {}]
  foreach unit $units {
    set strip [expr {min($strips - 1, int($taken / $per_strip))}]
    lset groups $strip [concat [lindex $groups $strip] [list $unit]]
    incr taken [llength [lindex $unit 2]]
  }

  set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
  foreach group $groups {
    set keyed {}
    foreach unit $group {
      lassign $unit x y members
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains [list $clock $order]
  }
}

# STITCHING
# scan_out is tied low in the RTL. The tie cell goes, and whatever it drove
# on the way to the port now hangs on the last flop of the chain.
proc tie_driven_net {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return $net
    }
    if {![string match BUFx* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Port buffering ran before the chains existed, so each scan port gets its
# own buffer beside its pin here.
set ::port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $port scan_in_buffer_$index]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block scan_in_buffer_${index}_net]
  [$buffer findITerm Y] connect $net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [tie_driven_net [$port getNet]]
  if {$tied eq {}} {
    utl::error FLW 930 "scan_out\[$index\] is not tied low through buffers"
  }
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      $iterm connect $net
    }
  }
  foreach bterm [$tied getBTerms] {
    set buffer [port_buffer $bterm scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block scan_out_buffer_${index}_net]
    [$buffer findITerm Y] connect $out
    $bterm connect $out
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied

  puts $report [format "%2d %-8s %5d %s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
utl::info FLW 931 "Stitched $index scan chains over $total flops"

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable.tcl]
build_scan_enable_tree 1

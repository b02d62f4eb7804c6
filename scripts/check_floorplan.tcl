set passed 0
set failed 0
set open 0

# PENDING ITEMS
# A miss whose item names a row of signoff/pending (CHECK_PENDING) is
# printed as OPEN and does not fail the check, as signoff treats its own.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : [file join [file dirname [info script]] .. signoff pending]}]
set pending {}
if {[file readable $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc verdict {item ok detail} {
  global passed failed open pending
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } elseif {$item in $pending} {
    incr open
    puts "OPEN $item: $detail (listed in signoff/pending)"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# SETTINGS
# CHECK_SETTINGS is flow/config.mk, CHECK_FLOORPLAN_ODB the database after
# the scan swap and CHECK_PLACED_ODB the placed one.
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

# UTILIZATION AT FLOORPLAN
# Standard cells and macros over the core, before taps, 52% within 2 points
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% at floorplan" $utilization]
verdict aspect [expr {abs([$core dx] / double([$core dy]) - 4.0) <= 0.2}] \
  [format "core %.1f x %.1f um" [microns $block [$core dx]] [microns $block [$core dy]]]

# PLACED DESIGN
read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 22}] "[llength $macros] macros"

# KEEP-OUTS
# Every macro has a halo of at least 1 um, no row reaches into it, and no
# standard cell sits in it.
set bad {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < [$block getDbUnitsPerMicron]} {
    lappend bad "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set keep_left [expr {[$box xMin] - [$halo xMin]}]
  set keep_bottom [expr {[$box yMin] - [$halo yMin]}]
  set keep_right [expr {[$box xMax] + [$halo xMax]}]
  set keep_top [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keep_right && [$row_box xMax] > $keep_left
        && [$row_box yMin] < $keep_top && [$row_box yMax] > $keep_bottom} {
      lappend bad "row [$row getName] inside the keep-out of [$inst getName]"
    }
  }
  dict set keep_outs $inst [list $keep_left $keep_bottom $keep_right $keep_top]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {macro keep} $keep_outs {
    lassign $keep left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend bad "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}
verdict keep_outs [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "halos and cut rows on every macro"}]

# MACRO ORIENTATION
# Only R0 or MY. The LEF pins are on the left edge, so R0 faces them west
# and MY east. The replay banks face east, to the TX zone, and every pin
# edge looks into a channel of at least 4 um before the next macro or the
# core edge.
set bad {}
set channel [expr {4.0 * [$block getDbUnitsPerMicron]}]
foreach inst $macros {
  set orient [$inst getOrient]
  set name [$inst getName]
  if {$orient ni {R0 MY}} {
    lappend bad "$name is $orient"
    continue
  }
  if {[string match *u_replay_buffer* $name] && $orient ne "MY"} {
    lappend bad "$name faces west"
  }
  set box [$inst getBBox]
  if {$orient eq "MY"} {
    set pin_edge [$box xMax]
    set reach_left $pin_edge
    set reach_right [expr {$pin_edge + $channel}]
  } else {
    set pin_edge [$box xMin]
    set reach_left [expr {$pin_edge - $channel}]
    set reach_right $pin_edge
  }
  if {$reach_left < [$core xMin] || $reach_right > [$core xMax]} {
    lappend bad "$name has its pins against the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $reach_right && [$other_box xMax] > $reach_left
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend bad "$name has its pins against [$other getName]"
    }
  }
}
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "R0 or MY, pins facing open channels"}]

# PIN SIDES
# Left and right of the macros whose names match PATTERN
proc macro_span {block pattern} {
  set left {}
  set right {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}
set replay_right [lindex [macro_span $block *u_replay_buffer*] 1]
set shared_left [tcl::mathfunc::min [lindex [macro_span $block *u_read_tracker*] 0] [lindex [macro_span $block *u_ack_context*] 0]]
set shared_right [tcl::mathfunc::max [lindex [macro_span $block *u_read_tracker*] 1] [lindex [macro_span $block *u_ack_context*] 1]]
set tx_fifo_right [lindex [macro_span $block *u_tx_fifo*] 1]
set rx_fifo_left [lindex [macro_span $block *u_rx_fifo*] 0]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set near [expr {5 * [$block getDbUnitsPerMicron]}]

# Side of the die and x or y of a placed pin
proc pin_place {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} { return [list south $x] }
      if {[$box yMax] >= [$die yMax]} { return [list north $x] }
      if {[$box xMin] <= [$die xMin]} { return [list west $y] }
      if {[$box xMax] >= [$die xMax]} { return [list east $y] }
      return [list inside $x]
    }
  }
  return [list unplaced 0]
}

# Each rule: port patterns, side, and the span of x that the pins must keep
set rules [list \
  {pcie_rx_tdata* pcie_rx_tkeep* pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready} south [list $replay_right $shared_left] \
  {pcie_tx_tdata* pcie_tx_tkeep* pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready} south [list $shared_right [$core xMax]] \
  {mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast mac_tx_tvalid mac_tx_crc* mac_tx_error mac_rx_tready} north [list $replay_right $shared_left] \
  {mac_rx_tdata* mac_rx_tkeep* mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready} north [list $shared_right [$core xMax]] \
  {ring_* scan_in* scan_out* scan_en test_mode} west {} \
  {core_clk scan_clk core_rst_n} south [list [expr {$middle - $near}] [expr {$middle + $near}]] \
  {mac_clk mac_rst_n} north [list $tx_fifo_right $rx_fifo_left]]
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule_found 0
  foreach {patterns side span} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_found 1
        break
      }
    }
    if {!$rule_found} {
      continue
    }
    lassign [pin_place $block $bterm] found position
    if {$found ne $side} {
      lappend bad "$name on the $found side, not $side"
    } elseif {[llength $span] && ($position < [lindex $span 0] || $position > [lindex $span 1])} {
      lappend bad [format "%s at x %.1f um, outside %.1f to %.1f" $name [microns $block $position] \
        [microns $block [lindex $span 0]] [microns $block [lindex $span 1]]]
    }
    incr counted
    break
  }
  if {!$rule_found} {
    lappend bad "$name has no side in the plan"
  }
}
lassign [pin_place $block [$block findBTerm core_clk]] side core_x
lassign [pin_place $block [$block findBTerm scan_clk]] side scan_x
if {abs($core_x - $scan_x) > 2 * [$block getDbUnitsPerMicron]} {
  lappend bad "core_clk and scan_clk are not side by side"
}
verdict pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] misplaced: [join [lrange $bad 0 4] {; }]" : "$counted pins on their sides and spans"}]

# SCAN CHAINS
# Clock domain of a flop, traced back from its clock pin through buffers,
# inverters and clock gates to the clock mux and its functional clock port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc port_behind {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      return [port_behind [[$inst findITerm A1] getNet]]
    } else {
      return {}
    }
  }
  return {}
}

# The scan flop whose SI is reached from NET, through any buffers that
# repair put on the way
proc scan_load {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

# Output ports reached from NET through buffers
proc ports_ahead {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set bad {}
set chains 0
set clock_roots {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend bad "no scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set length 0
  set last {}
  while 1 {
    set next [scan_load $net]
    if {$next eq {}} {
      break
    }
    if {[dict get $scan_flops $next]} {
      lappend bad "chain $index loops at [$next getName]"
      break
    }
    dict set scan_flops $next 1
    set clock_net [[$next findITerm CLK] getNet]
    if {![dict exists $clock_roots $clock_net]} {
      dict set clock_roots $clock_net [port_behind $clock_net]
    }
    dict set domains [dict get $clock_roots $clock_net] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    lappend bad "chain $index is empty"
    continue
  }
  if {"scan_out\[$index\]" ni [ports_ahead $net]} {
    lappend bad "chain $index does not end on scan_out\[$index\]"
  }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni {core_clk mac_clk ring_clk}} {
    lappend bad "chain $index spans [join [dict keys $domains] {, }]"
  }
  if {[string match *stage1_q* [$last getName]]} {
    lappend bad "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "  chain %2d  %-8s %5d flops" $index [join [dict keys $domains]] $length]
  incr chains
}
set unchained 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr unchained
  }
}
if {$unchained} {
  lappend bad "$unchained scan flops in no chain"
}
verdict scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "$chains chains, each in one domain, [dict size $scan_flops] flops"}]

# ROUTING LAYERS
# Signals on M2 to M7 in the settings and the database, supply pins on M9
set tech [[ord::get_db] getTech]
set bad {}
foreach {name layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $layer} {
    lappend bad "$name is not $layer in the settings"
  }
}
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "M2" || $highest ne "M7"} {
  lappend bad "the database routes signals on $lowest to $highest"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          lappend bad "supply pin [$bterm getName] on $layer"
        }
      } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend bad "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend bad "no $name pin"
  }
}
verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "signals M2 to M7, supply pins on M9"}]

puts "check_floorplan: $passed passed, $open open, $failed failed"
exit [expr {$failed ? 1 : 0}]

# Clock path breakdown: from the clock port to the latest sink of one clock
# and to the sink nearest its mean arrival, each cell's delay and each net's
# wire delay with its routed length by layer. Sinks later than a threshold
# are counted by their zone and second-level buffers. The latencies are the
# own clock tree check's (mean of early and late arrival of the active edge).
#
# CHECK_ODB, CHECK_MODE (func or shift), CHECK_CORNER (slow or fast) and
# CHECK_SPEF_SLOW or CHECK_SPEF_FAST as for scripts/clock_tree.tcl;
# BREAKDOWN_CLOCK (core_clk), BREAKDOWN_ROOT (the tree's clock mux,
# u_core_clock_mux.u_mux), BREAKDOWN_OVER (340 ps), BREAKDOWN_REPORT. In
# shift the clock is scan_clk, which passes every mux: the root picks the
# tree.

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {what} {
  puts "FAIL clock_breakdown: $what"
  exit 1
}

foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set clock_name [expr {[info exists ::env(BREAKDOWN_CLOCK)] ? $::env(BREAKDOWN_CLOCK) : "core_clk"}]
set over [expr {[info exists ::env(BREAKDOWN_OVER)] ? $::env(BREAKDOWN_OVER) : 340.0}]
set tree [expr {[info exists ::env(BREAKDOWN_ROOT)] ? $::env(BREAKDOWN_ROOT) : "u_core_clock_mux.u_mux"}]
set spef_name CHECK_SPEF_[string toupper $corner]
if {![info exists ::env($spef_name)] || ![file readable $::env($spef_name)]} {
  fail "no SPEF in $spef_name: a breakdown needs extracted wires"
}
if {![file readable $::env(CHECK_ODB)]} {
  fail "no database at '$::env(CHECK_ODB)'"
}

# LOADING
# As the clock tree check loads them
source $root/scripts/libraries.tcl
set copy_dir [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build/checks"}]/liberty
if {[catch {corner_libraries $corner $copy_dir} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env($spef_name)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [expr {[info exists ::env(BREAKDOWN_REPORT)] ? [open $::env(BREAKDOWN_REPORT) w] : "stdout"}]
proc say {line} {
  puts $::report $line
  if {$::report ne "stdout"} {
    puts $line
  }
}

# SINKS
# Register clock pins and macro clock pins, with the edge of their checks;
# a clock gate's clock pin belongs to the tree
proc sink_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
      set found {}
      break
    }
    if {$found eq {} && $role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

set candidates {}
foreach pin [all_registers -clock_pins] {
  dict set candidates [get_full_name $pin] $pin
}
foreach macro [::clock_arrival::macros] {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property [$pin liberty_port] is_clock]} {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }
}
# The first cell above a net that is not a buffer or a clock gate, or the
# port
set roots {}
proc tree_root {net} {
  global roots
  set passed {}
  set found undriven
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      set found [dict get $roots [$net getName]]
      break
    }
    lappend passed [$net getName]
    if {[llength [$net getBTerms]]} {
      set found [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set found [$inst getName]
      break
    }
  }
  foreach name $passed {
    dict set roots $name $found
  }
  return $found
}

set sinks {}
dict for {name pin} $candidates {
  set edge [sink_edge $pin]
  if {$edge eq {}} {
    continue
  }
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {[dict exists $latencies $clock_name] && [tree_root [[sta::sta_to_db_pin $pin] getNet]] eq $tree} {
    lappend sinks [list $name [expr {1e12 * [lindex [dict get $latencies $clock_name] 1]}] $edge]
  }
}
if {![llength $sinks]} {
  fail "no sink of $clock_name below $tree in mode $mode"
}
set sinks [lsort -real -index 1 $sinks]
set sum 0.0
foreach sink $sinks {
  set sum [expr {$sum + [lindex $sink 1]}]
}
set mean [expr {$sum / [llength $sinks]}]
set nearest [lindex $sinks 0]
foreach sink $sinks {
  if {abs([lindex $sink 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
    set nearest $sink
  }
}

# TRACE
# Up from a sink's pin to the port: at each cell the input with the latest
# arrival of the clock
proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no pin $name in the timing graph"
  }
  return $pin
}
proc db_pin {name} {
  set iterm [sta::sta_to_db_pin [sta_pin $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "no pin $name in the database"
  }
  return $iterm
}
# Midway between the early and the late arrival, as the latencies are taken,
# so that the steps add up to the sink's latency
proc arrival {pin edge} {
  set values {}
  foreach side {min max} {
    set value [get_property [sta_pin $pin] arrival_${side}_$edge]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
# A port's arrival holds its driving cell's delay
proc port_arrival {port edge} {
  set value [arrival $port $edge]
  return [expr {$value eq {} ? 0.0 : $value}]
}

proc layer_lengths {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      dict incr lengths [[$shape cget -layer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $lengths
}

# Steps from the port down to the sink: {kind name detail delay}
proc trace {sink_pin edge} {
  global block dbu
  set steps {}
  set iterm [db_pin $sink_pin]
  set load_name $sink_pin
  while {1} {
    set net [$iterm getNet]
    set load_arrival [arrival $load_name $edge]
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set lengths [layer_lengths $net]
    set total 0
    set layers {}
    foreach {layer length} $lengths {
      incr total $length
    }
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
      if {$length > 0.05 * $total} {
        lappend layers [format "%s %.0f" $layer [expr {double($length) / $dbu}]]
      }
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$driver eq {}} {
      set port [lindex [$net getBTerms] 0]
      set source [expr {$port eq "" ? 0.0 : [port_arrival [$port getName] $edge]}]
      set steps [linsert $steps 0 [list net [$net getName] \
        [format "%.0f um (%s), fanout %d" [expr {double($total) / $dbu}] [join $layers ", "] $fanout] \
        [expr {$load_arrival - $source}]]]
      set steps [linsert $steps 0 [list port [expr {$port eq "" ? "-" : [$port getName]}] "" $source]]
      break
    }
    set inst [$driver getInst]
    set out_name [$inst getName]/[[$driver getMTerm] getName]
    set out_arrival [arrival $out_name $edge]
    set steps [linsert $steps 0 [list net [$net getName] \
      [format "%.0f um (%s), fanout %d" [expr {double($total) / $dbu}] [join $layers ", "] $fanout] \
      [expr {$load_arrival - $out_arrival}]]]
    # The clocked input with the latest arrival
    set best {}
    set best_arrival -1e9
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set name [$inst getName]/[[$input getMTerm] getName]
      set value [arrival $name $edge]
      if {$value ne {} && $value > $best_arrival && [sta::is_clock [sta_pin $name]]} {
        set best $input
        set best_arrival $value
      }
    }
    if {$best eq {}} {
      fail "no clocked input on [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set steps [linsert $steps 0 [list cell [$inst getName] \
      [format "%s at %.0f %.0f" [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      [expr {$out_arrival - $best_arrival}]]]
    set iterm $best
    set load_name [$inst getName]/[[$best getMTerm] getName]
  }
  return $steps
}

proc show {title sink} {
  lassign $sink name latency edge
  say ""
  say "$title: $name, latency [format %.1f $latency] ps ($edge edge)"
  say [format "  %-5s %-44s %-48s %8s %8s" kind name detail delay sum]
  set sum 0.0
  set cells 0.0
  set wires 0.0
  foreach step [trace $name $edge] {
    lassign $step kind step_name detail delay
    set sum [expr {$sum + $delay}]
    if {$kind eq "cell"} {
      set cells [expr {$cells + $delay}]
    } elseif {$kind eq "net"} {
      set wires [expr {$wires + $delay}]
    }
    say [format "  %-5s %-44s %-48s %8.1f %8.1f" $kind $step_name $detail $delay $sum]
  }
  say [format "  cells %.1f ps, wires %.1f ps, arrival %.1f ps (latency %.1f)" $cells $wires $sum $latency]
}

say "clock path breakdown, $clock_name below $tree, mode $mode, $corner corner, [file tail $::env(CHECK_ODB)], SPEF $::env($spef_name)"
say [format "sinks %d, min %.1f, mean %.1f, max %.1f ps" [llength $sinks] [lindex $sinks 0 1] $mean [lindex $sinks end 1]]
show "latest sink" [lindex $sinks end]
show "sink nearest the mean" $nearest

# LATE SINKS
# Counted by the zone and second-level buffers above them
set late [lmap sink $sinks {expr {[lindex $sink 1] >= $over ? [list $sink] : [continue]}}]
set late [join $late]
proc ancestors {sink_pin} {
  global block
  set found {}
  set iterm [db_pin $sink_pin]
  while {$iterm ne "NULL"} {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^clock_[a-z]+_(zone|level2)[0-9]*_} [$inst getName] -> level]} {
      dict set found $level [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
  }
  return $found
}
set groups {}
foreach sink $late {
  set names [ancestors [lindex $sink 0]]
  set key "[expr {[dict exists $names zone] ? [dict get $names zone] : "-"}] [expr {[dict exists $names level2] ? [dict get $names level2] : "-"}]"
  set inst [[db_pin [lindex $sink 0]] getInst]
  lassign [$inst getLocation] x y
  dict lappend groups $key [list [lindex $sink 1] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
say ""
say [format "sinks over %.0f ps: %d of %d" $over [llength $late] [llength $sinks]]
say [format "  %-28s %-28s %6s %8s  %s" zone level2 sinks max "x range, y range (um)"]
foreach key [lsort [dict keys $groups]] {
  set rows [dict get $groups $key]
  set xs [lmap row $rows {lindex $row 1}]
  set ys [lmap row $rows {lindex $row 2}]
  set top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
  say [format "  %-28s %-28s %6d %8.1f  %.0f-%.0f, %.0f-%.0f" {*}$key [llength $rows] $top \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
if {$report ne "stdout"} {
  close $report
}

set passed 0
set failed 0
set root [file dirname [file dirname [file normalize [info script]]]]

proc say {line} {
  puts $line
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set file [open $::env(CHECK_REPORT) a]
    puts $file $line
    close $file
  }
}

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS $item: $detail"
  } else {
    incr failed
    say "FAIL $item: $detail"
  }
}

# A check that can't read its input fails
proc unreadable {what} {
  say "FAIL read: $what"
  say "clock_tree: $::passed passed, [incr ::failed] failed"
  exit 1
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    unreadable "no $what at '$path'"
  }
  return $path
}

if {[info exists ::env(CHECK_REPORT)]} {
  file delete $::env(CHECK_REPORT)
}

# SETTINGS
foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func shift}} {
  unreadable "mode $mode is neither func nor shift"
}
if {$corner ni {slow fast}} {
  unreadable "corner $corner is neither slow nor fast"
}
readable $::env(CHECK_ODB) database

# LIMITS
# The specification's, in ps. A limits file (CHECK_LIMITS, lines of name and
# value) may tighten them and is refused where it would loosen one.
set limits {insertion_ps 350 skew_ps 80}
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  set file [open [readable $::env(CHECK_LIMITS) "limits file"]]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\w+)\s+([-0-9.eE+]+)\s*(#.*)?$} $line -> name value]} {
      continue
    }
    if {![dict exists $limits $name]} {
      continue
    }
    if {$value > [dict get $limits $name]} {
      unreadable "limits file raises $name to $value, above the specification's [dict get $limits $name]"
    }
    dict set limits $name $value
  }
  close $file
}

# SCHEDULED OFFSETS
# Lines of clock pin, offset in ps and reason (CHECK_OFFSETS). A scheduled
# pin enters the skew at its latency less its offset, and the insertion at
# its full latency.
set offsets {}
if {[info exists ::env(CHECK_OFFSETS)] && $::env(CHECK_OFFSETS) ne ""} {
  set file [open [readable $::env(CHECK_OFFSETS) "offsets file"]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)(\s.*)?$} $line -> pin offset] || ![string is double -strict $offset]} {
      unreadable "offsets file line '$line' is not a pin and an offset in ps"
    }
    dict set offsets $pin $offset
  }
  close $file
}

# PARASITICS FILE
set spef_name CHECK_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_name)] ? $::env($spef_name) : ""}]
if {$spef ne ""} {
  readable $spef "SPEF for the $corner corner"
}

# LIBRARIES
# As the platform's configuration lists them for its WC and BC corners, LVT
# and SLVT. The macros have one typical view, read at both corners.
source $root/scripts/libraries.tcl
set copy_dir [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build/checks"}]/liberty
if {[catch {corner_libraries $corner $copy_dir} libraries]} {
  unreadable $libraries
}
foreach library $libraries {
  read_liberty $library
}

read_db [readable $::env(CHECK_ODB) database]

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc [readable $root/constraints/$mode.sdc constraints]
set_propagated_clock [all_clocks]

# PARASITICS
# After the SDC, so that its loads and drivers are annotated with them
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source $root/flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF in $spef_name)"
}

# SINKS
# Every register clock pin and every clock pin of a macro. A register file's
# write clock launches nothing, so the timer does not count it as a register
# clock, and its edge is taken from its check arcs instead.
proc sink_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    # A cell that drives a clock (a clock gate) is part of the tree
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

# Driver of the tree above NET: the first cell that is not a buffer, an
# inverter or a clock gate (the clock mux), or the port
proc tree_root {net} {
  global roots
  set passed_nets {}
  set found undriven
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      set found [dict get $roots [$net getName]]
      break
    }
    lappend passed_nets [$net getName]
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
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set found [$inst getName]
      break
    }
  }
  foreach name $passed_nets {
    dict set roots $name $found
  }
  return $found
}

set roots {}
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

# LATENCIES
# Mean of the early and late arrival of the active edge, less the source
# edge, as signoff's clock_arrival takes it. The derates are symmetric, so
# this is the tree's own delay.
sta::worst_slack_cmd max
set sinks {}
set unclocked {}
set clocked 0
dict for {name pin} $candidates {
  set edge [sink_edge $pin]
  if {$edge eq {}} {
    continue
  }
  set latencies [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
  if {![dict size $latencies]} {
    lappend unclocked $name
    continue
  }
  incr clocked
  set tree [tree_root [[sta::sta_to_db_pin $pin] getNet]]
  dict for {clock times} $latencies {
    set latency [expr {1e12 * [lindex $times 1]}]
    set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
    dict lappend sinks $clock [list $name $latency [expr {$latency - $offset}] $tree]
  }
}

# Smallest, mean and largest of column INDEX, with the pins at both ends
proc spread {rows index} {
  set sorted [lsort -real -index $index $rows]
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row $index]}]
  }
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  return [list [lindex $first $index] [expr {$sum / [llength $rows]}] [lindex $last $index] \
    [lindex $first 0] [lindex $last 0]]
}

proc row {mode corner clock tree count low mean high skew result} {
  say [format "%-5s %-6s %-9s %-24s %6s %7s %7s %7s %7s  %s" $mode $corner $clock $tree $count \
    $low $mean $high $skew $result]
}

proc ps {value} {
  return [format %.1f $value]
}

# DOMAINS
# A domain is one clock below one clock mux. In shift, scan_clk passes every
# mux, and each tree stays a domain of its own, because every scan chain
# lies inside one tree and no shift path crosses between trees.
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
if {![llength $clocks]} {
  unreadable "the $mode constraints define no clock"
}

say "clock tree, mode $mode, $corner corner, [file tail $::env(CHECK_ODB)], parasitics $parasitics"
say "limits: insertion [dict get $limits insertion_ps] ps, skew [dict get $limits skew_ps] ps,\
  [dict size $offsets] scheduled offsets"
row mode corner clock tree sinks min mean max skew verdict
set verdicts {}
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    row $mode $corner $clock - 0 - - - - FAIL
    verdict sinks/$mode/$corner/$clock 0 "$clock reaches no register or macro clock pin"
    continue
  }
  set rows [dict get $sinks $clock]
  set trees [lsort -unique [lmap entry $rows {lindex $entry 3}]]
  if {[llength $trees] > 1} {
    lassign [spread $rows 1] low mean high
    lassign [spread $rows 2] skew_low skew_mean skew_high
    row $mode $corner $clock "all [llength $trees] trees" [llength $rows] [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$skew_high - $skew_low}]] -
  }
  foreach tree $trees {
    set domain [lsearch -all -inline -exact -index 3 $rows $tree]
    lassign [spread $domain 1] low mean high early_pin late_pin
    lassign [spread $domain 2] skew_low skew_mean skew_high skew_early skew_late
    set skew [expr {$skew_high - $skew_low}]
    set insertion_ok [expr {$high <= [dict get $limits insertion_ps]}]
    set skew_ok [expr {$skew <= [dict get $limits skew_ps]}]
    row $mode $corner $clock $tree [llength $domain] [ps $low] [ps $mean] [ps $high] [ps $skew] \
      [expr {$insertion_ok && $skew_ok ? "PASS" : "FAIL"}]
    set item $mode/$corner/$clock[expr {[llength $trees] > 1 ? "/$tree" : ""}]
    lappend verdicts [list insertion/$item $insertion_ok \
      "[ps $high] ps at $late_pin, limit [dict get $limits insertion_ps] ps"]
    lappend verdicts [list skew/$item $skew_ok \
      "[ps $skew] ps from $skew_early to $skew_late, limit [dict get $limits skew_ps] ps"]
  }
}

# VERDICTS
foreach entry $verdicts {
  verdict {*}$entry
}
# A clock pin with no clock is a sink that the tree does not reach, such as
# a macro clock pin left off its net
verdict clocked/$mode/$corner [expr {![llength $unclocked]}] [expr {[llength $unclocked] ?
  "[llength $unclocked] clock pins get no clock, such as [join [lrange [lsort $unclocked] 0 2] {, }]" :
  "every one of $clocked sinks clocked"}]
set unmatched {}
foreach pin [dict keys $offsets] {
  if {![dict exists $candidates $pin]} {
    lappend unmatched $pin
  }
}
if {[dict size $offsets]} {
  verdict offsets/$mode/$corner [expr {![llength $unmatched]}] [expr {[llength $unmatched] ?
    "no clock pin [join [lrange $unmatched 0 4] {, }]" : "[dict size $offsets] pins found"}]
}

say "clock_tree: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

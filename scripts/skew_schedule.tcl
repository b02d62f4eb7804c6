set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL read: $message"
  exit 1
}

# SETTINGS
foreach name {SKEW_ODB SKEW_MODE SKEW_CORNER SKEW_OUT SKEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "mode $mode and corner $corner, expected func or shift and slow or fast"
}
foreach path [list $::env(SKEW_ODB) $root/constraints/$mode.sdc] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef]} {
  fail "no SPEF at '$spef', the schedule is judged on the routed tree only"
}

# LIBRARIES
# As the own clock tree check reads them
suppress_message STA 1212
source $root/scripts/libraries.tcl
if {[catch {corner_libraries $corner $::env(SKEW_WORK)/liberty} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(SKEW_ODB)

# CONSTRAINTS AND PARASITICS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# SINKS
# Every register clock pin and every clock pin of a macro, with the edge
# taken from the launch or check arcs (a register file's write clock
# launches nothing). A clock gate drives a clock and is no sink.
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

# Domain of a sink: the first cell above it that is not a buffer, an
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
  dict set candidates [get_full_name $pin] [list $pin 0]
}
set macro_insts {}
foreach macro [::clock_arrival::macros] {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    lappend macro_insts $inst
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property [$pin liberty_port] is_clock]} {
        dict set candidates [get_full_name $pin] [list $pin 1]
      }
    }
  }
}
if {![llength $macro_insts]} {
  fail "no macro in [file tail $::env(SKEW_ODB)]"
}

# ARRIVALS
# Mean of the early and late arrival of the active edge less the source
# edge, as signoff's clock_arrival and the own clock tree check take it
sta::worst_slack_cmd max
set out [open $::env(SKEW_OUT).[pid] w]
puts $out "# mode $mode, corner $corner, [file tail $::env(SKEW_ODB)], SPEF [file tail $spef]"
set count 0
dict for {name entry} $candidates {
  lassign $entry pin is_macro
  set edge [sink_edge $pin]
  if {$edge eq {}} {
    continue
  }
  set tree [tree_root [[sta::sta_to_db_pin $pin] getNet]]
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge] {
    puts $out [join [list sink $name $clock $tree [format %.2f [expr {1e12 * [lindex $times 1]}]] $is_macro] \t]
    incr count
  }
}

# SLACK AT THE MACROS
# Worst setup and hold slack of the paths into and out of each macro, over
# its signal pins, in the session's unit (ps). A pin with no timed path
# reads as infinite.
proc worst {values} {
  set finite [lmap value $values {expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : [continue]}}]
  return [expr {[llength $finite] ? [format %.2f [tcl::mathfunc::min {*}$finite]] : "-"}]
}
foreach inst $macro_insts {
  set setup {}
  set hold {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property [$pin liberty_port] is_clock]} {
      continue
    }
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  puts $out [join [list slack [get_full_name $inst] [worst $setup] [worst $hold]] \t]
}
close $out
file rename -force $::env(SKEW_OUT).[pid] $::env(SKEW_OUT)
puts "skew_schedule: $count sink arrivals and [llength $macro_insts] macros of $mode at $corner written to $::env(SKEW_OUT)"

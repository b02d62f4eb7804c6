# After the tree, hang each macro clock pin on the register tree, source the
# SDC again with the tree built (the port budgets follow the mean clock
# arrival), and repair setup and hold at both corners.

set block [ord::get_db_block]

# Registers' clock pins, as dbITerms, by instance name
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
    && [regexp {^(S?DFF|DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]}]
}

# Nets of the tree below ROOT, through buffers and inverters only (clock
# gates start trees of their own), that drive at least one register
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[is_register_clock $iterm]} {
        incr registers
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Location of the driver of NET
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

set leaves_of [dict create]
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {![dict exists $leaves_of $net_name]} {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      utl::error FLW 951 "Clock net $net_name of $inst_name/$pin_name is gone after the tree."
    }
    dict set leaves_of $net_name [leaf_nets $root]
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf [dict get $leaves_of $net_name] {
    set location [driver_location $leaf]
    if {[llength $location] != 3 || ![lindex $location 0]} {
      continue
    }
    set distance [expr {abs([lindex $location 1] - $x) + abs([lindex $location 2] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No register tree leaf found for $inst_name/$pin_name on $net_name."
  }
  # Each pin gets a leaf buffer of its own beside it, fed from the net that
  # feeds the nearest leaf, so that its load slows no register leaf. A macro
  # clock pin loads as much as a full leaf (about 25 fF), so the buffer is the
  # size of a full leaf's.
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf [$driver getInst]
    }
  }
  set parent [[$leaf findITerm A] getNet]
  set name clock_macro_$hung
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr hung
  utl::info FLW 953 "$inst_name/$pin_name hung on [$parent getName] by $name."
}
global_connect
utl::info FLW 954 "Hung $hung macro clock pins on the register tree."

# Timing with the tree: propagated clocks, and the SDC again so that the port
# budgets are taken against the mean arrival of the built tree, with scan_clk
# added for the shift-mode paths and ports (flow/test_clock.tcl and
# flow/test_ports.tcl), and a margin for hold at the macro inputs
# (flow/macro_hold.tcl).
set ::clock_tree_built 1
read_sdc $::env(BAGO_SDC_FILE)
source $flow_dir/test_clock.tcl
source $flow_dir/test_ports.tcl
source $flow_dir/macro_hold.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

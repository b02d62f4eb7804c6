# Port timing for the integration notes, one mode and corner a session: for
# each group of data ports, the worst setup and hold slacks of paths from
# its inputs or to its outputs, with the three closest ports, and the
# latency of the registers at its ports against the mean arrival of their
# clock (as signoff's clock_arrival takes both).
#
# CHECK_ODB, CHECK_MODE (func or shift), CHECK_CORNER (SS, TT or FF),
# CHECK_SPEF (the corner's extracted parasitics), PORT_REPORT (written).

set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {what} {
  puts "FAIL port_report: $what"
  exit 1
}

foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER CHECK_SPEF PORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_ODB CHECK_SPEF} {
  if {![file readable $::env($name)]} {
    fail "no file at '$::env($name)' ($name)"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

source $root/scripts/libraries.tcl
set copy_dir [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$root/build/checks"}]/liberty
if {[catch {corner_libraries $corner $copy_dir} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
# The parasitics come first: the SDC picks each budget's reference register
# by the mean arrival when it is read
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $::env(PORT_REPORT) w]
proc say {line} {
  puts $::report $line
  puts $line
}

set groups {
  pcie_in {pcie_rx_tdata[*] pcie_rx_tkeep[*] pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready}
  pcie_out {pcie_tx_tdata[*] pcie_tx_tkeep[*] pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready}
  mac_in {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready}
  mac_out {mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid mac_tx_crc[*] mac_tx_error mac_rx_tready}
  ring_in {ring_in_valid ring_in_data[*] ring_node_id[*]}
  ring_out {ring_out_valid ring_out_data[*]}
}

# MEAN ARRIVALS
set means {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  lassign [::clock_arrival::measure [get_name $clock]] name pins mean
  if {[llength $mean] != 2} {
    fail "no mean arrival of $name"
  }
  dict set means $name [expr {1e12 * [lindex $mean 1]}]
}
say "port timing, mode $mode, corner $corner, [file tail $::env(CHECK_ODB)], SPEF [file tail $::env(CHECK_SPEF)]"
dict for {name mean} $means {
  say [format "mean arrival %s %.1f ps" $name $mean]
}

# The clock pin of a register and its latency, {clock ps}
proc register_latency {inst} {
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        continue
      }
      dict for {clock times} [::clock_arrival::at_vertex $vertex $edge] {
        return [list $clock [expr {1e12 * [lindex $times 1]}]]
      }
    }
  }
  return {}
}

# SLACKS AND PORT REGISTERS
say [format "%-9s %-5s %9s  %s" group check "worst" "closest ports (slack ps)"]
set spread {}
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no port of group $group"
  }
  set side [expr {[string match *_in $group] ? "-from" : "-to"}]
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$side eq "-to"} {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    } else {
      # Three paths from different inputs
      set paths {}
      set seen {}
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
          -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        if {$start in $seen} {
          continue
        }
        lappend seen $start
        lappend paths $path
        if {[llength $paths] == 3} {
          break
        }
      }
    }
    if {![llength $paths]} {
      fail "no $check path $side group $group"
    }
    set listed {}
    foreach path $paths {
      set pin [expr {$side eq "-from" ? [get_property $path startpoint] : [$path pin]}]
      lappend listed [format "%s %.1f" [get_full_name $pin] [expr {1e12 * [$path slack]}]]
    }
    say [format "%-9s %-5s %9.1f  %s" $group $check [expr {1e12 * [[lindex $paths 0] slack]}] [join $listed ", "]]
  }
  # The register at each port: the end of its worst setup path
  foreach port $ports {
    set paths [find_timing_paths $side $port -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set pin [expr {$side eq "-from" ? [[lindex $paths 0] pin] : [get_property [lindex $paths 0] startpoint]}]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set latency [register_latency $inst]
    if {[llength $latency]} {
      lassign $latency clock value
      dict set spread $clock [get_full_name $inst] $value
    }
  }
}

say [format "%-9s %9s %9s %9s %9s" clock registers mean "earliest" "latest"]
dict for {clock registers} $spread {
  set values [dict values $registers]
  set mean [dict get $means $clock]
  say [format "%-9s %9d %9.1f %+9.1f %+9.1f" $clock [llength $values] $mean \
    [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
close $report

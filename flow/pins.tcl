set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Left and right edges of the macros whose names match PATTERN
proc macro_span {pattern} {
  set block [ord::get_db_block]
  set left inf
  set right -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
    }
  }
  if {$left == inf} {
    utl::error FLW 920 "No macro matches $pattern"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# Names of the ports that match any of PATTERNS
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ZONES FROM THE PLACED MACROS
lassign [macro_span *u_replay_buffer*] replay_left replay_right
lassign [macro_span *u_read_tracker*] shared_left shared_right
lassign [macro_span *u_ack_context*] ack_left ack_right
set shared_left [expr {min($shared_left, $ack_left)}]
set shared_right [expr {max($shared_right, $ack_right)}]
lassign [macro_span *u_tx_fifo*] tx_fifo_left tx_fifo_right
lassign [macro_span *u_rx_fifo*] rx_fifo_left rx_fifo_right

# CLOCKS AND RESETS
# core_clk and scan_clk side by side at the middle of the south edge, so
# that the core clock mux between them adds nothing to either tree. mac_clk
# enters the north edge between the two FIFOs. Pins sit on M5 tracks.
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
set middle [expr {($core_left + $core_right) / 2}]
set pin_size {0.024 0.240}
place_pin -pin_name core_clk -layer M5 -location [list [on_track [expr {$middle - 0.48}]] 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [on_track [expr {$middle + 0.48}]] 0] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [on_track [expr {$middle + 1.92}]] 0] \
  -pin_size $pin_size -force_to_die_boundary

set mac_middle [expr {($tx_fifo_right + $rx_fifo_left) / 2}]
place_pin -pin_name mac_clk -layer M5 -location [list [on_track $mac_middle] $die_top] \
  -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name mac_rst_n -layer M5 -location [list [on_track [expr {$mac_middle + 1.92}]] $die_top] \
  -pin_size $pin_size -force_to_die_boundary

# DATA, SCAN AND TEST PINS
# Every other pin stands where the io placement of run r13 put it within the
# regions below, as frozen in flow/pins.tsv (written by
# scripts/freeze_pins.py), so that the top level's floorplan holds from one
# run to the next. With BAGO_PIN_REGIONS=1 the io placer places them within
# the regions again, to draw a new table after a port change; without it a
# port missing from the table, or a table row without its port, stops the
# stage.
if {[info exists ::env(BAGO_PIN_REGIONS)] && $::env(BAGO_PIN_REGIONS) == 1} {
  # PCIE (south)
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $replay_right $shared_left] \
    -pin_names [port_names pcie_rx_tdata* pcie_rx_tkeep* pcie_rx_tlast pcie_rx_tvalid pcie_tx_tready]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $shared_right $core_right] \
    -pin_names [port_names pcie_tx_tdata* pcie_tx_tkeep* pcie_tx_tlast pcie_tx_tvalid pcie_rx_tready]

  # MAC (north)
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $replay_right $shared_left] \
    -pin_names [port_names mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast mac_tx_tvalid mac_tx_crc* mac_tx_error \
      mac_rx_tready]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $shared_right $core_right] \
    -pin_names [port_names mac_rx_tdata* mac_rx_tkeep* mac_rx_tlast mac_rx_tvalid mac_rx_error mac_tx_tready]

  # RING, SCAN AND TEST CONTROL (west)
  set_io_pin_constraint -region left:* \
    -pin_names [port_names ring_* scan_in* scan_out* scan_en test_mode]
} else {
  set table [open [file join [file dirname [info script]] pins.tsv]]
  set frozen [dict create]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line "\t"] name layer x y
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 921 "flow/pins.tsv places $name, which is no port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set frozen $name 1
  }
  close $table
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $frozen $name] && $name ni {core_clk scan_clk core_rst_n mac_clk mac_rst_n}} {
      utl::error FLW 922 "Port $name has no row in flow/pins.tsv"
    }
  }
  utl::info FLW 923 "[dict size $frozen] pins placed from flow/pins.tsv"
}

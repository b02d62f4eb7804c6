# Every macro has its pins on the left edge of its LEF (M4), so R0 faces
# them west and MY east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]

set halo $::env(MACRO_ROWS_HALO_X)
set channel 7.0          ;# pin edge to the next macro
set ring_width 12.0      ;# ring node west of the replay banks
set edge_band 10.0       ;# port registers between the edge and the macros

# The one instance of MASTER whose name matches PATTERN
proc macro_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places a row of macros from X at Y. Each entry is an instance and its
# orientation, and the gap after it.
proc place_row {x y entries} {
  foreach {inst orient gap} $entries {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [macro_width $inst] + $gap}]
  }
  return $x
}

# Width taken by a row of entries, gaps included
proc row_width {entries} {
  set width 0.0
  foreach {inst orient gap} $entries {
    set width [expr {$width + [macro_width $inst] + $gap}]
  }
  return $width
}

# REPLAY BANKS
# Eight columns, all MY, so that every column faces the TX zone and the bank
# read registers sit in the channel east of their macro.
set replay {}
foreach bank {0 1 2 3} {
  foreach half {lo hi} {
    lappend replay [macro_instance fakeram_256x128 "*u_replay_buffer*u_bank${bank}_${half}*u_macro*"] MY $channel
  }
}
set replay_height [expr {[[[lindex $replay 0] getMaster] getHeight] / double($dbu)}]
set replay_right [place_row [expr {$core_left + $ring_width}] \
  [expr {$core_bottom + ($core_height - $replay_height) / 2}] $replay]

# ZONES
# The rest of the strip east of the replay banks is shared out as the plan
# draws it: TX about half, the shared zone a fifth, RX the rest.
set east_width [expr {$core_right - $replay_right}]
set tx_right [expr {$replay_right + 0.52 * $east_width}]
set shared_right [expr {$tx_right + 0.18 * $east_width}]

# TX ZONE
# Send context macros near the south edge, close to the core clock root at
# the middle of that edge. ctx0 and ctx2 face each other across one channel,
# ctx3 faces east into the send pipe.
set send_context [list \
  [macro_instance fakeregfile_128x64 "*u_send_context*u_ctx0*u_macro*"] MY $channel \
  [macro_instance fakeregfile_128x64 "*u_send_context*u_ctx2*u_macro*"] R0 [expr {2 * $halo}] \
  [macro_instance fakeregfile_128x64 "*u_send_context*u_ctx3*u_macro*"] MY $channel]
set context_width [row_width $send_context]
set context_left [expr {($core_left + $core_right - $context_width) / 2}]
set context_left [expr {max($replay_right, min($context_left, $tx_right - $context_width))}]
set context_right [place_row $context_left [expr {$core_bottom + $edge_band}] $send_context]

# TX FIFO near the north edge under the mac_tx pins, in two facing pairs.
# The four word slices are taken in name order (bits 63:0 first).
proc fifo_row {fifo channel halo} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match "*u_${fifo}*" [$inst getName]]} {
      lappend slices [list [$inst getName] $inst]
    }
  }
  if {[llength $slices] != 4} {
    utl::error FLW 912 "[llength $slices] register files in $fifo, not 4"
  }
  set entries {}
  foreach slice [lsort -dictionary -index 0 $slices] orient {MY R0 MY R0} \
    gap [list $channel [expr {2 * $halo}] $channel 0] {
    lappend entries [lindex $slice 1] $orient $gap
  }
  return $entries
}
set tx_fifo [fifo_row tx_fifo $channel $halo]
set fifo_height [expr {[[[lindex $tx_fifo 0] getMaster] getHeight] / double($dbu)}]
set fifo_bottom [expr {$core_top - $edge_band - $fifo_height}]
set tx_fifo_right [place_row [expr {($replay_right + $tx_right - [row_width $tx_fifo]) / 2}] \
  $fifo_bottom $tx_fifo]

# SHARED ZONE
# The ORT halves face each other, ctx1 faces east to the RX side. All three
# sit at mid height, since both paths reach them.
set shared [list \
  [macro_instance fakeregfile_128x64 "*u_read_tracker*u_ort_lo*u_macro*"] MY $channel \
  [macro_instance fakeregfile_128x64 "*u_read_tracker*u_ort_hi*u_macro*"] R0 [expr {2 * $halo}] \
  [macro_instance fakeregfile_128x64 "*u_ack_context*u_ctx1*u_macro*"] MY $channel]
set context_height [expr {[[[lindex $shared 0] getMaster] getHeight] / double($dbu)}]
set shared_left [expr {($tx_right + $shared_right - [row_width $shared]) / 2}]
set shared_left [expr {max($shared_left, $context_right, $tx_fifo_right + $channel)}]
set shared_right [place_row $shared_left \
  [expr {$core_bottom + ($core_height - $context_height) / 2}] $shared]

# RX ZONE
set rx_fifo [fifo_row rx_fifo $channel $halo]
set rx_fifo_right [place_row \
  [expr {max($shared_right, ($shared_right + $core_right - [row_width $rx_fifo]) / 2)}] $fifo_bottom $rx_fifo]
if {$rx_fifo_right > $core_right - $halo} {
  utl::error FLW 911 "The RX FIFO ends at $rx_fifo_right um, past the core"
}

# KEEP-OUTS
# The same halo as the row cut, so that the placer keeps out of it too
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Unconnected buffers named as repair_timing -hold names its own and as the
# ECO names its own. With them, the buffers of the first kind stand at 8% of
# the standard-cell area and both kinds at 12%, so that the check fails only
# when it counts the ECO's.
read_db $::env(SELFTEST_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set repair_area 0.0
set eco_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  set cell_area [expr {$cell_area + $size}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set repair_area [expr {$repair_area + $size}]
  } elseif {[regexp {^eco_hold_[0-9]+_[0-9]+$} [$inst getName]]} {
    set eco_area [expr {$eco_area + $size}]
  }
}

# Final area C = cell_area + added, repair share 0.08 C, both kinds 0.12 C
set final_area [expr {($cell_area - $repair_area - $eco_area) / 0.88}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($unit * $unit)}]
set repair_count [expr {int(ceil((0.08 * $final_area - $repair_area) / $buffer_area))}]
set eco_count [expr {int(ceil((0.04 * $final_area - $eco_area) / $buffer_area))}]
if {$repair_count < 0 || $eco_count < 1} {
  puts "the input already holds more hold buffers than the case allows"
  exit 1
}

set number 0
for {set added 0} {$added < $repair_count} {incr added} {
  while {[$block findInst hold[incr number]] ne "NULL"} {}
  odb::dbInst_create $block $buffer hold$number
}
for {set added 0} {$added < $eco_count} {incr added} {
  while {[$block findInst eco_hold_9_[incr number]] ne "NULL"} {}
  odb::dbInst_create $block $buffer eco_hold_9_$number
}
puts "added $repair_count repair and $eco_count ECO buffers"
write_db $::env(SELFTEST_OUTPUT)

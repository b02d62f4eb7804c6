# Unconnected buffers named as repair_timing -hold names its own, 12% of the
# standard-cell area
read_db $::env(SELFTEST_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($unit * $unit)}]
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $buffer_area)))}]
set number 0
for {set added 0} {$added < $count} {incr added} {
  while {[$block findInst hold[incr number]] ne "NULL"} {}
  odb::dbInst_create $block $buffer hold$number
}
puts "added $count buffers"
write_db $::env(SELFTEST_OUTPUT)

# Every other LVT logic cell becomes its SLVT twin, about half of all cells
read_db $::env(SELFTEST_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SELFTEST_OUTPUT)

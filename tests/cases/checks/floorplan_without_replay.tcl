# The floorplan with the eight replay macros taken out, well under 50%
read_db $::env(SELFTEST_INPUT)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed macros"
write_db $::env(SELFTEST_OUTPUT)

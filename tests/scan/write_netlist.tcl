read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Left out $removed physical-only cells"

# NAME CLASHES
# The scan enable tree names each buffer after the net that it drives, which
# Verilog does not allow in one scope. The buffer takes a suffix here only.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
    incr renamed
  }
}
puts "Renamed $renamed instances named like a net"

write_verilog $::env(NETLIST_OUT)

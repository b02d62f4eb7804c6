# Writes the outline of every macro of a database as a line of instance,
# master and lower-left and upper-right corners in um, for the layout picture
# (the GDS holds the macros as empty cells). MACRO_ODB, MACRO_OUTLINES.
foreach name {MACRO_ODB MACRO_OUTLINES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "macro_outlines: $name is not set"
    exit 1
  }
}
read_db $::env(MACRO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(MACRO_OUTLINES) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $file
if {$count == 0} {
  puts "macro_outlines: no macro in $::env(MACRO_ODB)"
  exit 1
}
puts "macro_outlines: $count macros in $::env(MACRO_OUTLINES)"

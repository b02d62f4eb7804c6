# The scan swap right after the floorplan grows every flop, so the outline
# counts flops at their scan size. A fixed outline (CORE_AREA) wins.
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_ASPECT_RATIO)   ;# height over width
  set core_area [expr {($cell_area + $macro_area) / $utilization}]

  # Height in whole rows, width in whole M5 pitches
  set row_height 0.270
  set height [expr {ceil(sqrt($core_area * $aspect) / $row_height) * $row_height}]
  set width [expr {ceil($core_area / $height / 0.048) * 0.048}]

  set margin $::env(CORE_MARGIN)
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  # The stock script takes one way of sizing only
  unset ::env(CORE_UTILIZATION)

  utl::info FLW 900 [format "Outline: cells %.0f um2 at scan size, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $width $height]
}

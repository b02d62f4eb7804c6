set passed 0
set failed 0

proc say {line} {
  puts $line
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set file [open $::env(CHECK_REPORT) a]
    puts $file $line
    close $file
  }
}

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS $item: $detail"
  } else {
    incr failed
    say "FAIL $item: $detail"
  }
}

# A check that can't read its input fails
proc unreadable {what} {
  say "FAIL read: $what"
  say "cell_checks: $::passed passed, [incr ::failed] failed"
  exit 1
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    unreadable "no $what at '$path'"
  }
  return $path
}

if {[info exists ::env(CHECK_REPORT)]} {
  file delete $::env(CHECK_REPORT)
}

# LIMITS
# The specification's, in percent. A limits file (CHECK_LIMITS, lines of
# name and value) may tighten them and is refused where it would loosen one.
set limits {slvt_pct 32 hold_buffer_pct 10}
if {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS) ne ""} {
  set file [open [readable $::env(CHECK_LIMITS) "limits file"]]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*(\w+)\s+([-0-9.eE+]+)\s*(#.*)?$} $line -> name value]} {
      continue
    }
    if {![dict exists $limits $name]} {
      continue
    }
    if {$value > [dict get $limits $name]} {
      unreadable "limits file raises $name to $value, above the specification's [dict get $limits $name]"
    }
    dict set limits $name $value
  }
  close $file
}

proc area {block master} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {[$master getWidth] / double($unit) * [$master getHeight] / double($unit)}]
}

# Fill, decap, taps and end caps carry no logic
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

# Cell area (standard cells and macros, physical-only cells aside) over the
# core, as the floorplan check takes it
proc utilization {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
      set total [expr {$total + [area $block [$inst getMaster]]}]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {100.0 * $total / ([$core dx] / double($unit) * [$core dy] / double($unit))}]
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB} {
  if {![info exists ::env($name)]} {
    unreadable "$name is not set"
  }
}

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [readable $::env(CHECK_FLOORPLAN_ODB) "floorplan database"]
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_utilization [utilization $floorplan_block]

read_db [readable $::env(CHECK_ODB) database]
set block [ord::get_db_block]
say "cell checks, [file tail $::env(CHECK_ODB)], floorplan [file tail $::env(CHECK_FLOORPLAN_ODB)]"

# CELL COUNTS
# Standard cells are every instance but the macros and the physical-only
# cells. The flavour is the suffix of the master (_L, _SL, _R).
set cells 0
set cell_area 0.0
set flavours {}
set flavour_area {}
set hold_buffers 0
set hold_area 0.0
set hold_masters {}
set hold_sources {repair 0 eco 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set size [area $block $master]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {![regexp {_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  dict set flavour_area $flavour [expr {([dict exists $flavour_area $flavour] ? [dict get $flavour_area $flavour] : 0.0) + $size}]

  # Hold buffers come from two places. repair_timing -hold, in the flow and
  # in the ECO, names its own holdN, and the ECO names the buffer it gives
  # each endpoint that repair left eco_hold_ROUND_INDEX. RTL registers such
  # as hold_ack_psn must not match.
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr hold_sources repair
  } elseif {[regexp {^eco_hold_[0-9]+_[0-9]+$} $name]} {
    dict incr hold_sources eco
  } else {
    continue
  }
  incr hold_buffers
  set hold_area [expr {$hold_area + $size}]
  dict incr hold_masters [$master getName]
}
if {!$cells} {
  unreadable "no standard cells in $::env(CHECK_ODB)"
}

say [format "%-8s %8s %7s %10s %7s" flavour cells share "area um2" share]
foreach flavour [lsort [dict keys $flavours]] {
  say [format "%-8s %8d %6.2f%% %10.1f %6.2f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}] [dict get $flavour_area $flavour] \
    [expr {100.0 * [dict get $flavour_area $flavour] / $cell_area}]]
}
say [format "%-8s %8d %7s %10.1f" total $cells "" $cell_area]
set masters [lsort -integer -decreasing -stride 2 -index 1 $hold_masters]
say [format "hold buffers: %d, %.1f um2%s" $hold_buffers $hold_area \
  [expr {$hold_buffers ? ", by master [join [lrange $masters 0 5] { }]" : ""}]]

# SLVT SHARE
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$slvt_share <= [dict get $limits slvt_pct]}] \
  [format "%d of %d cells SLVT, %.2f%%, limit %s%%" $slvt $cells $slvt_share [dict get $limits slvt_pct]]

# HOLD BUFFERS
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffer_area [expr {$hold_share < [dict get $limits hold_buffer_pct]}] \
  [format "%d buffers (%d from repair_timing, %d from the ECO), %.1f of %.1f um2, %.2f%%, limit under %s%%" \
    $hold_buffers [dict get $hold_sources repair] [dict get $hold_sources eco] $hold_area $cell_area \
    $hold_share [dict get $limits hold_buffer_pct]]

# UTILIZATION
# The floorplan is held at 52% within 2 points. The outline is fixed from
# then on, so later figures are reported against the same core.
verdict utilization_floorplan [expr {abs($floorplan_utilization - 52.0) <= 2.0}] \
  [format "%.1f%% at floorplan, target 52 +- 2%%" $floorplan_utilization]
set core [$block getCoreArea]
set same_outline [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin]
  && [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}]
set unit [$block getDbUnitsPerMicron]
verdict outline $same_outline [format "core %.2f x %.2f um, at floorplan %.2f x %.2f um" \
  [expr {[$core dx] / double($unit)}] [expr {[$core dy] / double($unit)}] \
  [expr {[$floorplan_core dx] / double($unit)}] [expr {[$floorplan_core dy] / double($unit)}]]
say [format "utilization: %.1f%% in %s, %.1f%% at floorplan" [utilization $block] \
  [file tail $::env(CHECK_ODB)] $floorplan_utilization]

say "cell_checks: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

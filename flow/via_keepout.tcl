# V1 KEEP-OUTS AT THE CLOCK GATES
# The ICG cells of the kit draw V1 cuts of their own, in their pins and
# obstructions. The detailed router keeps only the V1 spacing of the
# technology LEF (18 nm) from them, while the KLayout deck's V1.S.2 asks
# 23 nm corner to corner. r23's route put a VIA12 at the CLK pin of two
# ICGx8DC copies 18.5 and 20.5 nm from such a cut, diagonally (run record
# r23). Before a detailed route, each cut of an ICG*DC cell gets a V1
# obstruction 5 nm larger on every side: a via 18 nm from that box is then
# at least 23.6 nm from the cut at a corner, and 23 nm in line. Every pin of
# the DC cells has M2, which the router reaches through V2. The smaller
# ICGs are left out: their ENA, SE and GCLK pins are M1 only and are reached
# by a VIA12 beside the cell's cuts, and no marker has been seen at them.
# The obstructions are removed again after the route, so no later step or
# view sees them.

namespace eval via_keepout {
  variable bloat_um 0.005
}

# V1 boxes of a master in its own coordinates, pins and obstructions
proc via_keepout::cut_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "V1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A master's box placed with the instance: the orientations of rows and
# flipped cells only
proc via_keepout::placed_box {inst box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set left [$bbox xMin]
  set bottom [$bbox yMin]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
    }
    MX {
      return [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]]
    }
    MY {
      return [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]]
    }
    R180 {
      return [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] \
                [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]]
    }
    default {
      error "via_keepout: [$inst getName] has orientation [$inst getOrient]"
    }
  }
}

proc via_keepout::v1_obstructions {block} {
  set found {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
      lappend found $obstruction
    }
  }
  return $found
}

proc via_keepout::add {} {
  variable bloat_um
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  if {[llength [v1_obstructions $block]]} {
    error "via_keepout: the block already has V1 obstructions"
  }
  set bloat [ord::microns_to_dbu $bloat_um]
  set masters {}
  set gates 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match ICG*DC_* $name]} {
      continue
    }
    if {![dict exists $masters $name]} {
      dict set masters $name [cut_boxes $master]
    }
    foreach box [dict get $masters $name] {
      lassign [placed_box $inst $box] x0 y0 x1 y1
      odb::dbObstruction_create $block $v1 \
        [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]
      incr count
    }
    incr gates
  }
  if {$gates == 0 || $count == 0} {
    error "via_keepout: no ICG*DC clock gate with V1 cuts found"
  }
  utl::info FLW 971 "V1 keep-outs: $count at $gates clock gates."
}

proc via_keepout::remove {} {
  set block [ord::get_db_block]
  set found [v1_obstructions $block]
  foreach obstruction $found {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 972 "V1 keep-outs removed: [llength $found]."
}

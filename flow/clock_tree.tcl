# CLOCK TREES
# The tree builder's binary trees came out eleven buffers deep on the core
# strip (430 to 570 ps of insertion at SS), and it hung a second deep tree
# below each clock gate. Each domain gets a tree of equal depth here instead:
# leaf clusters of at most 24 sinks within 20 um, each driven by a buffer or
# by a copy of its clock gate placed at the cluster's centre, then levels of
# ten and then eight or sixteen by location. The core tree ends in an H-tree
# trunk whose pairs run along a spine under the replay columns, the small mac
# and ring trees in one root buffer beside their clock mux, split in two
# where their top spans the block (on the spine where it would cross a
# replay column). The tree's cells are SLVT, which took about 45 ps off the
# insertion at SS for some 1,500 cells.

set block [ord::get_db_block]
set leaf_limit 24
set level_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set upper_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
# Clusters of 30 um straddled the replay macro columns, and legalization put
# their drivers on one side, 22 um from half of the sinks.
set leaf_span 20000
set level_span 60000
# A second-level buffer that drove 16 first-level buffers over an unbounded
# span set the latest core sink in r13 (369.7 ps at SS, routed). Bounded to
# 100 um, the latest core sink at global route came 22 ps earlier; at 75 um
# the clusters outnumbered the zones' inputs and a level was added. The
# small trees keep an unbounded second level, which the bound would deepen.
set level2_span 100000
set top_span 200000

# Leaf drivers by their load, counted in sinks with 3 um of wire as one more,
# so that a small cluster is not much faster than a full one. Routed, the
# leaves of the first pass spread by 60 ps between a gate copy with 17
# registers over 48 um and a buffer with two.
set leaf_sizes {4 BUFx4f 8 BUFx6f 12 BUFx8 16 BUFx10 20 BUFx12 24 BUFx16f}
# A gate copy of 20 registers on an ICGx5 took 32 ps at SS, against 22 ps
# for an ICGx8DC with 24, so the copies step up a size earlier than the
# leaf buffers.
set gate_sizes {6 ICGx3 10 ICGx4 14 ICGx5 40 ICGx8DC}

proc sized_master {sizes count} {
  foreach {limit name} $sizes {
    if {$count <= $limit} {
      break
    }
  }
  return [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}

# Splits PINS ({x y iterm} each) at the median of the longer side until no
# cluster holds more than LIMIT pins or spans more than SPAN. A cluster that
# has pins on both sides of one of the BARRIERS ({x0 y0 x1 y1} each) is
# split at its middle first.
proc split_pins {pins limit span {barriers {}}} {
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $pins] == 1} {
    return [list $pins]
  }
  foreach box $barriers {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx0 && $x1 > $bx1 && $y0 < $by1 && $y1 > $by0} {
      set cut [expr {($bx0 + $bx1) / 2}]
      set low {}
      set high {}
      foreach pin $pins {
        if {[lindex $pin 0] < $cut} {
          lappend low $pin
        } else {
          lappend high $pin
        }
      }
      return [concat [split_pins $low $limit $span $barriers] [split_pins $high $limit $span $barriers]]
    }
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $pins] <= $limit && $width + $height <= $span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 $half-1] $limit $span $barriers] \
    [split_pins [lrange $sorted $half end] $limit $span $barriers]]
}

# Macro outlines. On the core tree, no cluster of the leaves and the two
# levels above them spans a macro: their nets would cross it on M6, which
# the replay columns' buses fill. A second-level buffer beside a replay
# column fed the far channel's first-level buffers 43 ps after the near
# ones. With these barriers the core sinks spread over 75 ps at global
# route against 84 without (SS, func, same placement).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Replay columns: macros taller than half the core. Their buses fill M6
# over them, so a clock net that crosses one at mid-height is taken round
# its ends.
set core_area [$block getCoreArea]
set middle [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
set columns [join [lmap box $macro_boxes {
  expr {[lindex $box 3] - [lindex $box 1] > ([$core_area yMax] - [$core_area yMin]) / 2 ? [list $box] : [continue]}
}]]

# The spine: the free row under the replay columns, midway between the
# core's south edge and the lowest macro that straddles the core's middle.
# Along the middle, the global router took the west half of the core trunk
# round the replay columns on M2 to M5, since their buses fill M6 over them:
# the west zones came 65 ps after the east ones, and the core sinks spread
# from 345 to 517 ps. With the trunk on the spine, 325 to 409 ps
# (global-route parasitics at SS on the same placement).
set lowest [$core_area yMax]
foreach box $macro_boxes {
  if {[lindex $box 1] < $middle && [lindex $box 3] > $middle} {
    set lowest [expr {min($lowest, [lindex $box 1])}]
  }
}
set spine [expr {([$core_area yMin] + $lowest) / 2}]

# Whether a replay column stands between two of PINS ({x y ...} each) at
# the height of both
proc crosses_column {pins} {
  foreach box $::columns {
    lassign $box bx0 by0 bx1 by1
    set west 0
    set east 0
    foreach pin $pins {
      lassign $pin x y
      if {$y > $by0 && $y < $by1} {
        if {$x <= $bx0} {
          set west 1
        } elseif {$x >= $bx1} {
          set east 1
        }
      }
    }
    if {$west && $east} {
      return 1
    }
  }
  return 0
}

# Placement site just inside the core next to the pin of PORT
proc pin_site {port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core_area [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core_area xMin]), [$core_area xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core_area yMin]), [$core_area yMax] - 1000)}]
  return [list $x $y]
}

# Input pins of NET as {x y iterm}
proc placed_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Drives each cluster of PINS from a new instance of MASTER, or of the size
# that the table SIZES gives for the cluster (a copy of GATE where given),
# placed at the cluster's centre; returns the new inputs as {x y iterm}
proc drive_clusters {clusters master prefix {gate ""} {sizes ""}} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set name ${prefix}_$index
    if {$sizes ne ""} {
      set xs [lmap pin $cluster {lindex $pin 0}]
      set ys [lmap pin $cluster {lindex $pin 1}]
      set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set master [sized_master $sizes [expr {[llength $cluster] + $wire / 3000.0}]]
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach pin $cluster {
      lassign $pin pin_x pin_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$gate eq ""} {
      [$inst findITerm Y] connect $net
      set input [$inst findITerm A]
    } else {
      [$inst findITerm GCLK] connect $net
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set input [$inst findITerm CLK]
    }
    lappend inputs [list $x $y $input]
    incr index
  }
  return $inputs
}

# Domain, root net, functional clock pin and the zones of its trunk (none
# for the small local trees)
# The levels stop once there are no more than 20 inputs per zone, about ten
# for each zone buffer. With ten per zone, 1,723 more sinks pushed the
# second level past 40 in 16-load clusters, and a third level came in whose
# buffers each drove one zone buffer's only load: 34 ps of cell and 11 ps of
# wire on every path. r22's 16-load second-level nets were of the same cause.
set trunk_fanout 20
set zone_limit 12
set port_reach 30000
foreach {domain root_name port zones} {core core_clock core_clk 4 mac mac_clock mac_clk 0 ring ring_clock ring_clk 0} {
  # The core tree's leaves and two levels above them keep to one side of
  # every macro. The small trees' leaves and first level keep to one side
  # of every replay column: in r25 the ring's level-1 and split nets ran
  # across the columns at mid-height, and the ring sinks spread over 47 ps
  # at the tree stage but 85 ps routed. Their second level stays unbounded,
  # since a bound there would deepen them.
  set barriers [expr {$zones > 0 ? $macro_boxes : $columns}]
  set barrier_levels [expr {$zones > 0 ? 2 : 1}]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 960 "Clock net $root_name is missing."
  }

  set port_net [[$block findBTerm $port] getNet]
  set mux ""
  foreach driver [$root getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      set mux [$driver getInst]
    }
  }

  # LEAVES
  # Free sinks are clustered under leaf buffers. Each clock gate is replaced
  # by copies, one for each cluster of its own sinks.
  set free {}
  set leaf_inputs {}
  foreach load [placed_loads $root] {
    set iterm [lindex $load 2]
    set inst [$iterm getInst]
    if {![string match ICGx* [[$inst getMaster] getName]]} {
      lappend free $load
      continue
    }
    set gated [placed_loads [[$inst findITerm GCLK] getNet]]
    set clusters [split_pins $gated $leaf_limit $leaf_span $barriers]
    lappend leaf_inputs {*}[drive_clusters $clusters "" [$inst getName]_copy $inst $gate_sizes]
    $iterm disconnect
    set old [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
  }
  set clusters [split_pins $free $leaf_limit $leaf_span $barriers]
  lappend leaf_inputs {*}[drive_clusters $clusters "" clock_${domain}_leaf "" $leaf_sizes]
  set leaves [llength $leaf_inputs]

  # LEVELS
  set inputs $leaf_inputs
  set level 1
  set top_limit [expr {$zones > 0 ? $trunk_fanout * $zones : 1}]
  while {[llength $inputs] > $top_limit} {
    set level_barriers [expr {$level <= $barrier_levels ? $barriers : {}}]
    set span [expr {$level == 1 ? $level_span : ($level == 2 && $zones > 0 ? $level2_span : "inf")}]
    set clusters [split_pins $inputs [expr {$level == 1 ? 10 : 8}] $span $level_barriers]
    # Median splits give clusters in powers of two, so a few more leaves can
    # double the count and add a level. Sixteen are taken instead where that
    # ends the levels here.
    if {$level > 1 && [llength $clusters] > $top_limit} {
      set wider [split_pins $inputs 16 $span $level_barriers]
      if {[llength $wider] <= $top_limit} {
        set clusters $wider
      }
    }
    set master [expr {$level == 1 ? $level_master : $upper_master}]
    set inputs [drive_clusters $clusters $master clock_${domain}_level$level]
    incr level
  }

  # TRUNK
  # Over the strip, the top is an H-tree: two buffers in each zone of equal
  # width across the level below, one for its lower and one for its upper
  # half, then pairs up to a root at the centre, so that every branch above
  # the zone buffers has the same wire length. A single buffer at the middle of a zone
  # reached the far corners of the replay columns 111 ps later than its near
  # loads. On default wires a group of four zone buffers under one driver
  # (160 um of net) came 20 ps later than its pair.
  if {$zones > 0} {
    set xs [lmap input $inputs {lindex $input 0}]
    set start [tcl::mathfunc::min {*}$xs]
    set zone_width [expr {([tcl::mathfunc::max {*}$xs] - $start) / $zones + 1}]
    # A zone half's second-level buffers on both sides of a replay column
    # (a macro taller than half the core) are split at the column, and each
    # part away from the zone's centre gets its own zone buffer on the spine
    # under its loads, from where its net climbs the channels. In r18 zone
    # 1's upper buffer, east of bank 3, fed three second-level buffers
    # west of it over 205 um of net, half of it on M6 across the columns:
    # 35 ps of wire and a 42 ps second level at SS after routing, and the
    # latest core sink (352.8 ps). On r18's placement at global route (SS,
    # func, no repair) the latest core sink came 18 ps earlier (397.0 to
    # 379.1 ps); with those buffers at the columns' ends instead of on the
    # spine, 9 ps.
    set zone_sets {}
    for {set zone 0} {$zone < $zones} {incr zone} {
      set low [expr {$start + $zone * $zone_width}]
      set members [lmap input $inputs {
        expr {[lindex $input 0] >= $low && [lindex $input 0] < $low + $zone_width ? [list $input] : [continue]}
      }]
      set quarter [expr {([$core_area yMax] - [$core_area yMin]) / 4}]
      set centre [expr {$low + $zone_width / 2}]
      set this_zone {}
      foreach half {0 1} {
        set part [lmap input [join $members] {
          expr {($half == 0) == ([lindex $input 1] < $middle) ? [list $input] : [continue]}
        }]
        if {[llength $part] == 0} {
          continue
        }
        set height [expr {$half == 0 ? $middle - $quarter : $middle + $quarter}]
        set groups [split_pins [join $part] inf inf $columns]
        # The group nearest the zone's centre gets its buffer at the centre
        # of its loads. At the zone half's centre, as before, zone 2's upper
        # buffer in r23 sat 40 um east of its twelve loads on 203 um of net,
        # and set the latest core sink (364.1 ps at SS). On r23's placement
        # at global route (SS, func, no repair) the latest core sink came
        # 31 ps earlier (400.0 to 369.1 ps) and the mean 12 ps earlier.
        set home 0
        set nearest inf
        set index 0
        foreach group $groups {
          set xs [lmap pin $group {lindex $pin 0}]
          set distance [expr {max(0, [tcl::mathfunc::min {*}$xs] - $centre, $centre - [tcl::mathfunc::max {*}$xs])}]
          if {$distance < $nearest} {
            set nearest $distance
            set home $index
          }
          incr index
        }
        # A group of more than zone_limit loads is split by location, each
        # part with a zone buffer of its own at the centre of its loads. On
        # r25's placement zone 2's upper buffer drove 17 second-level
        # buffers, whose far loads came 36 ps after its output and set the
        # latest core sink. At the tree stage (SS, func, placement
        # parasitics, no repair) the latest core sink came at 352.5 ps with
        # no split, 349.0 ps with at most 12 loads, and 368.8 ps with at
        # most 8, where the zone's trunk buffer drove five zone buffers
        # spread over the zone (51 ps of wire).
        set parts {}
        set index 0
        foreach group $groups {
          foreach piece [split_pins $group $zone_limit inf] {
            lappend parts [list $piece [expr {$index == $home}]]
          }
          incr index
        }
        set made [drive_clusters [lmap entry $parts {lindex $entry 0}] $upper_master clock_${domain}_zone${zone}_$half]
        foreach input $made entry $parts {
          lassign $entry group at_home
          # {centre and height of the zone half, input, x and y of the buffer}
          set xs [lmap pin $group {lindex $pin 0}]
          set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
          if {$at_home} {
            lappend this_zone [list $centre $height [lindex $input 2] $x [lindex $input 1]]
          } else {
            lappend this_zone [list $centre $height [lindex $input 2] $x $spine]
            utl::info FLW 965 "$domain: zone $zone half $half: [llength $group] of [llength [join $part]] loads beyond a column get a zone buffer on the spine."
          }
        }
      }
      lappend zone_sets $this_zone
    }
    foreach zone_set $zone_sets {
      foreach entry $zone_set {
        lassign $entry centre height iterm x y
        [$iterm getInst] setLocation $x $y
      }
    }
    # One trunk buffer for each zone, at the zone's centre, however many zone
    # buffers the columns gave it
    set inputs [drive_clusters [lmap zone_set $zone_sets {lmap entry $zone_set {lrange $entry 0 2}}] $upper_master \
      clock_${domain}_trunk$level]
    set inputs [lmap input $inputs {
      [[lindex $input 2] getInst] setLocation [lindex $input 0] $spine
      lset input 1 $spine
    }]
    incr level
    while {[llength $inputs] > 1} {
      set clusters [split_pins $inputs 2 inf]
      set inputs [drive_clusters $clusters $upper_master clock_${domain}_trunk$level]
      set inputs [lmap input $inputs {
        [[lindex $input 2] getInst] setLocation [lindex $input 0] $spine
        lset input 1 $spine
      }]
      incr level
    }
  }

  # SPLIT TOP
  # The ring registers sit in two groups 170 um apart, partly in the channels
  # of the replay columns. In r17 the ring's single top buffer drove both
  # over 343 um of wire, 113 um of it on M4 under the columns, and its far
  # loads saw 110 ps of wire delay and 0.33 ns of slew at SS. A small tree
  # whose top net spans more than 200 um is cut at the widest gap between its
  # loads, and each side gets a repeater halfway between the root and the
  # side's centre, the root going midway between the two centres.
  set root_input [lindex $inputs 0 2]
  set top [$root_input getInst]
  set top_net [[$top findITerm Y] getNet]
  set top_box [$top_net getTermBBox]
  if {$zones == 0 && [$top_box dx] + [$top_box dy] > $top_span} {
    set loads [lsort -integer -index 0 [placed_loads $top_net]]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set gap [expr {[lindex $loads $index 0] - [lindex $loads $index-1 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set centres {}
    foreach side [list [lrange $loads 0 $cut-1] [lrange $loads $cut end]] {
      set xs [lmap pin $side {lindex $pin 0}]
      set ys [lmap pin $side {lindex $pin 1}]
      lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    lassign $centres west east
    set root_x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
    set root_y [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
    # Where a replay column stands between the top's loads, the root and
    # the repeaters go on the spine under the columns, and their nets climb
    # the channels to the loads, as the core trunk's do. At mid-height in
    # r25, the ring's east repeater reached a first-level buffer 72 um east
    # across bank 3 in 72 ps routed (49 ps at the tree stage), and the ring
    # sinks spread over 85 ps.
    set on_spine [crosses_column $loads]
    if {$on_spine} {
      set root_y $spine
      set centres [lmap centre $centres {list [lindex $centre 0] $spine}]
    }
    set index 0
    foreach side [list [lrange $loads 0 $cut-1] [lrange $loads $cut end]] centre $centres {
      set name clock_${domain}_split_$index
      set repeater [odb::dbInst_create $block $upper_master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      foreach pin $side {
        [lindex $pin 2] disconnect
        [lindex $pin 2] connect $net
      }
      [$repeater findITerm Y] connect $net
      [$repeater findITerm A] connect $top_net
      $repeater setLocation [expr {($root_x + [lindex $centre 0]) / 2}] [expr {($root_y + [lindex $centre 1]) / 2}]
      $repeater setPlacementStatus PLACED
      incr index
    }
    $top setLocation $root_x $root_y
    utl::info FLW 964 "$domain: top net of [expr {([$top_box dx] + [$top_box dy]) / 1000}] um split at a gap of [expr {$widest / 1000}] um[expr {$on_spine ? ", on the spine" : ""}]."
  }

  # The root stays at the centre of what it drives, so that its branches are
  # alike, and the mux goes beside it in SLVT.
  $root_input connect $root
  lassign [[$root_input getInst] getLocation] x y
  $mux setLocation [expr {$x + 1000}] $y
  $mux setPlacementStatus PLACED
  $mux swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL]]

  # PORT BUFFER
  # The pin's driver is weak, so where the mux lies more than port_reach
  # from the pin, a buffer beside the pin drives the wire to it. Nearer, the
  # buffer would only add a stage: the core mux sits 12 um from its pin,
  # and without the buffer there every core sink came 19 ps earlier at SS
  # (r25's placement, tree stage, placement parasitics).
  lassign [pin_site $port] pin_x pin_y
  lassign [$mux getLocation] mux_x mux_y
  if {abs($mux_x - $pin_x) + abs($mux_y - $pin_y) > $port_reach} {
    set port_buffer [odb::dbInst_create $block $upper_master clock_${domain}_port]
    set port_wire [odb::dbNet_create $block clock_${domain}_port_clk]
    $port_wire setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] eq $mux} {
        $iterm disconnect
        $iterm connect $port_wire
      }
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $port_wire
    $port_buffer setLocation $pin_x $pin_y
    $port_buffer setPlacementStatus PLACED
  }
  utl::info FLW 961 "$domain: $leaves leaf drivers, [expr {$level - 1}] levels above them."
}
# SCAN CLOCK
# scan_clk enters beside core_clk. The pin drives the core mux itself where
# it lies within port_reach (else a driver of its own does), and a smaller
# driver feeds the other muxes, through repeaters 60 um apart where a mux is
# further away. With one driver for the three muxes, r15's
# scan_clk reached the core mux 7.9 ps after core_clk (a 22 fF load against
# 3 fF), and the core tree missed the insertion limit in shift only (356.6 ps
# at SS against 349.1 in func). The mac and ring trees had 57 to 77 ps to
# spare. The other muxes' driver is a BUFx12: with a BUFx4 on 83 um of net
# in r17, the ring mux got scan_clk 57 ps after the core mux at FF, and
# eleven core-to-ring crossings missed hold in shift by up to 6.2 ps.
set repeat_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeat_step 60000
set scan_net [[$block findBTerm scan_clk] getNet]

# The port buffer and any repair buffers on the net are taken out first
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $scan_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      break
    }
  }
}
lassign [pin_site scan_clk] pin_x pin_y
set scan_loads [placed_loads $scan_net]
set scan_trees {}
foreach {name master} {core BUFx24_ASAP7_75t_SL other BUFx12_ASAP7_75t_SL} {
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_scan_$name]
  set net [odb::dbNet_create $block clock_scan_${name}_clk]
  $net setSigType CLOCK
  [$driver findITerm A] connect $scan_net
  [$driver findITerm Y] connect $net
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  dict set scan_trees $name $net
}
set chain 0
foreach load $scan_loads {
  lassign $load x y iterm
  set tree [expr {[string match u_core_clock_mux* [[$iterm getInst] getName]] ? "core" : "other"}]
  # As on core_clk, the pin drives a mux within port_reach itself
  if {$tree eq "core" && abs($x - $pin_x) + abs($y - $pin_y) <= $port_reach} {
    incr chain
    continue
  }
  set net [dict get $scan_trees $tree]
  set steps [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $repeat_step}]
  for {set step 1} {$step <= $steps} {incr step} {
    set name clock_scan_chain${chain}_$step
    set repeater [odb::dbInst_create $block $repeat_master $name]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    set fraction [expr {double($step) / ($steps + 1)}]
    $repeater setLocation [expr {int($pin_x + ($x - $pin_x) * $fraction)}] [expr {int($pin_y + ($y - $pin_y) * $fraction)}]
    $repeater setPlacementStatus PLACED
  }
  $iterm disconnect
  $iterm connect $net
  incr chain
}
dict for {name net} $scan_trees {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 962 "scan_clk: $chain muxes."

# DEFAULT WIRES
# The nets above the leaves had a non-default rule of double width and
# spacing. Its mere presence in the block doubled the detailed router's
# memory (27.5 GB against 14.4 GB at 20% of the first iteration on r06's
# database, with the rule defined and on no net), and the second pass could
# not be routed on this machine. Every clock net keeps default wires.

# TEST PIN BUFFERS
# The flow's port buffering leaves out inputs under case analysis, so
# scan_en and test_mode drove their loads straight from the pin: in r12 the
# scan enable tree's top and the clock muxes' selects saw 1.0 to 1.4 ns of
# slew at SS (limit 0.32 ns). Each pin gets a buffer beside it, unless one
# already drives its net.
set test_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [placed_loads $net]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0 2] getInst]
    if {[string match BUF* [[$load getMaster] getName]] && ![string match scan_enable_* [$load getName]]} {
      continue
    }
  }
  set buffer [odb::dbInst_create $block $test_master ${port}_port_buffer]
  set buffered [odb::dbNet_create $block ${port}_port_buffered]
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [pin_site $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 "$port: [llength $loads] loads behind a buffer at its pin."
}

# SCAN ENABLE
# Each gate copy took the scan enable net of its original, which left some
# leaf nets of the scan_en tree with 1.6 ns of slew at global route. The tree
# is built again by location, over the copies.
source [file join [file dirname [info script]] scan_enable.tcl]
build_scan_enable_tree 1
global_connect

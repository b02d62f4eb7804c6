# scan_en reaches every scan flop and clock gate, about 29,000 pins. Delay
# calculation on a net that size stalls repair_design, so the net never
# stands alone: the scan swap gives it a tree by instance name, which keeps
# register banks together, and the stitch rebuilds it by location. A leaf
# buffer drives at most 48 pins and every other buffer at most 12. The nets
# of the first tree are dont_touch, or remove_buffers at the start of global
# placement would take it out again.

# Splits PINS ({x y iterm} each) at the median of the longer side until no
# cluster holds more than LIMIT
proc split_clusters {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 $half-1] $limit] \
    [split_clusters [lrange $sorted $half end] $limit]]
}

# Input pins on NET
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Replaces the tree under scan_en, by placed location or by instance name
proc build_scan_enable_tree {by_location} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  # The root is the port net, or the output of the port buffer if the flow
  # added one
  set root [[$block findBTerm scan_en] getNet]
  set loads [input_pins $root]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_enable_* [$inst getName]]} {
      set root [[$inst findITerm Y] getNet]
    }
  }

  # Old tree
  set old_tree {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setDoNotTouch false
      lappend old_tree $inst
    }
  }
  foreach inst $old_tree {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [input_pins $net] {
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set named {}
  foreach iterm [input_pins $root] {
    lappend named [list [[$iterm getInst] getName] $iterm]
  }
  set pins {}
  set rank 0
  foreach entry [lsort -index 0 $named] {
    set iterm [lindex $entry 1]
    if {$by_location} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set x [incr rank]
      set y 0
    }
    lappend pins [list $x $y $iterm]
  }

  set tree {}
  set level 0
  set limit 48
  while {[llength $pins] > 12} {
    set drivers {}
    set index 0
    foreach cluster [split_clusters $pins $limit] {
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach pin $cluster {
        lassign $pin pin_x pin_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $pin_x
        incr y $pin_y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      if {$by_location} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      lappend tree $net
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr index
    }
    set pins $drivers
    set limit 12
    incr level
  }
  if {!$by_location} {
    foreach net $tree {
      $net setDoNotTouch true
    }
  }
  utl::info FLW 933 "scan_en tree rebuilt in $level levels"
}

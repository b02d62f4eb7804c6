# POST-ROUTE ECO
# Setup and hold repaired on the extracted wires of the routed block, with
# margins ahead of a new detailed route of the whole block from its guides.
# The database is written as soon as the new route is complete.
set eco_dir $::env(OBJECTS_DIR)/eco
source [file dirname [info script]]/eco_session.tcl
report_scenes before

# STATE BEFORE THE EDITS
# Each net whose pins change or move gets a new guide. Pins and places are
# taken down here and compared after placement.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
proc cell_place {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set place_before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set place_before [$inst getName] [cell_place $inst]
  }
}

remove_fillers
global_route -start_incremental

# REPAIR
# The electrical limits are repaired only where they fail, so that the block
# changes little ahead of its new route. Setup and hold get the margins of
# the ECO section in flow/config.mk, since the new route moves both by a few
# ps on a path.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each one
# left gets a buffer of its own in front of the pin, until none is left.
proc hold_failures {margin} {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  lsort -unique $pins
}
proc mend_hold {margin} {
  for {set round 0} {$round < 5} {incr round} {
    set pins [hold_failures $margin]
    if {![llength $pins]} {
      return
    }
    utl::info FLW 960 "Round $round: [llength $pins] hold endpoints under the margin get a buffer."
    # Without names of its own, insert_buffer crashed on r13 (a segmentation
    # fault in odb's name making).
    set index 0
    foreach pin $pins {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_${index}_net
      incr index
    }
  }
}
mend_hold [expr {$hold_margin / 2.0}]

report_scenes placed

# LEGALIZE
# Only new and resized cells move, everything else is locked in place.
set locked {}
dict for {name place} $place_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_place $inst] ne $place} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The nets whose pins changed or whose cells moved get guides from an
# incremental global route. Then every signal net loses its wires and the
# block is routed again from its guides. A fresh session's detailed_route
# on a routed block plans new tracks for every net that has a guide on top
# of the kept wires (3.2 million violations at 60% of the first iteration
# on r13), and a net without a guide is torn up and left open: on a small
# block 19 hold buffers left 4,352 violations and open nets either way,
# and routed clean from guides alone (run record r18).
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $place_before $inst_name] || [dict get $place_before $inst_name] ne [cell_place $inst]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
  }
}
utl::info FLW 961 "[llength $changed] nets changed."
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
via_keepout::add
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
via_keepout::remove
if {![design_is_routed]} {
  error "The ECO left nets without a complete route."
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The timing on the new wires, and the SLVT swaps that mend setup on them,
# are the next stage's (flow/eco_swap.tcl), in a session of its own.
orfs_write_db $::env(ECO_OUTPUT_ODB)

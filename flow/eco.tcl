source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set constraints [file dirname $::env(BAGO_SDC_FILE)]
set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir

# LIBRARIES
# OpenSTA passes no clock edge through an ICG while the when condition of its
# GCLK arc holds, so the registers behind a clock gate copy go untimed. The
# sequential libraries are read from a copy without that condition, as
# sign-off reads them.
proc library_copy {file} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set copy $::eco_dir/[file tail [regsub {\.gz$} $file {}]]
  set in [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  set out [open $copy w]
  puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
  close $out
  return $copy
}

define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner [library_copy $file]
  }
}

read_db $::env(ECO_INPUT_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# One rule set serves both corners.
set spef $eco_dir/input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# One round repairs both modes: the functional SDC with scan_clk beside the
# functional clocks (flow/test_clock.tcl), as in the flow from the tree on.
# A second mode made by set_mode in this OpenSTA takes over the first one's
# scenes and leaves them untimed, and each round costs a detailed route of
# the whole block.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
source [file dirname [info script]]/test_clock.tcl
source [file dirname [info script]]/test_ports.tcl
source [file dirname [info script]]/scan_hold.tcl
source [file dirname [info script]]/macro_hold.tcl
source [file dirname [info script]]/via_keepout.tcl
set_propagated_clock [all_clocks]

proc report_scenes {label} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    utl::report [format "%-7s %-5s hold %8.1f ps  tns %9.1f ps   setup %8.1f ps  tns %9.1f ps" $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
}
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

# TIMING AFTER THE NEW ROUTE
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/output.spef
}
report_scenes routed

# SETUP ON THE NEW ROUTE
# Where setup at the slow corner is under ECO_ROUTED_SETUP_MARGIN on the new
# wires, cells on the failing paths get their SLVT twins. An ASAP7 cell and
# its twins have the same outline and pins and differ only in their implant
# layers, so the routes stand and the extraction still holds. Any other
# change of a cell, or a new cell, stops the stage, since it would need a
# new route. On a placed block, timing after swaps taken back by
# replace_cell read the worst setup 23 ps away from the same wires estimated
# again, so the extraction is read again after each round of swaps and after
# the swaps taken back, and each round is judged on it.
set routed_margin $::env(ECO_ROUTED_SETUP_MARGIN)
proc slow_setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/output.spef
  }
}
if {[slow_setup_slack] < $routed_margin} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  for {set round 0} {$round < 3 && [slow_setup_slack] < $routed_margin} {incr round} {
    repair_timing -setup -setup_margin $routed_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
    read_routed_parasitics
    report_scenes swap_$round
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      utl::error FLW 980 "The swap on the new route added $name ($master)."
    }
    set before [dict get $masters_before $name]
    if {$master eq $before} {
      continue
    }
    if {[vt_family $master] ne [vt_family $before] || ![string match *_SL $master]} {
      utl::error FLW 981 "The swap on the new route changed $name from $before to $master."
    }
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    utl::error FLW 982 "The swap on the new route removed cells."
  }
  # A faster cell also shortens the shortest paths through it. A swap that
  # leaves hold at its output under half the hold margin is taken back.
  set undone 0
  dict for {name before} $masters_before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $before} {
      continue
    }
    set hold_slack inf
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {$slack ne "" && $slack < $hold_slack} {
          set hold_slack $slack
        }
      }
    }
    if {$hold_slack < $hold_margin / 2.0} {
      replace_cell [sta::find_instance $name] $before
      incr undone
    }
  }
  read_routed_parasitics
  utl::info FLW 983 "$swapped cells swapped to SLVT on the new route, [expr {$swapped - $undone}] kept."
  report_scenes swapped
}
orfs_write_db $::env(ECO_OUTPUT_ODB)

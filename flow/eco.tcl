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
source [file dirname [info script]]/macro_hold.tcl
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
# Each net whose pins change or move loses its wires, so that it is routed
# again. Pins and places are taken down here and compared after placement.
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
# Every resized or new cell costs its nets a new route, so setup and the
# electrical limits are repaired only where they fail. Hold gets the margin
# of the ECO section in flow/config.mk.
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_design
repair_timing -setup -setup_margin 0 -skip_gate_cloning -verbose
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
# Each net whose pins changed or whose cells moved loses its wires and is
# routed again; every other net keeps its wires.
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

# detailed_route routes every net that has a guide, and the routed database
# keeps the guides of the whole block: on r13, with them, the router
# assigned tracks to all 612k vertical wires on top of the kept ones and
# reported 3.2 million violations at 60% of its first iteration. The nets
# that keep their wires lose their guides, so only the changed nets are
# routed (on a copy of r13 with 47 new buffers: 414 vertical wires).
set rerouted [dict create]
foreach net $changed {
  dict set rerouted [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]]} {
    $net clearGuides
  }
}

# The route can stop on a pin without access point (DRT-1231) on a net that
# was not touched. On a copy of r13 with 47 test buffers (94 nets changed,
# and 1,420 nets beside them rerouted as well, ten threads), the first
# attempt stopped on
# u_replay_buffer.start_bits[67]/SE after 18 minutes, 13 of them pin access,
# and the second on three more scan enable pins after 27 minutes, at 40% of
# its first iteration; a third was not reached. Whether the attempts end is
# not yet shown. The error names the pin only
# in the log, so the log is read. Each such pin's net loses its wires too
# and gets a new guide (the pin is taken off its net and put back inside an
# incremental global route, which routes the nets whose pins changed), and
# the route runs again.
set route_log $::env(LOG_DIR)/5_4_eco.log
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
set done_pins {}
for {set attempt 0} {[llength $changed]} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt == 2} {
    error $message
  }
  set text $message
  if {[file exists $route_log]} {
    set handle [open $route_log]
    append text " " [read $handle]
    close $handle
  }
  set iterms {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {$pin in $done_pins} {
      continue
    }
    lappend done_pins $pin
    set slash [string last / $pin]
    set inst_name [string range $pin 0 $slash-1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$message; no instance for $pin"
    }
    lappend iterms [$inst findITerm [string range $pin $slash+1 end]]
  }
  if {![llength $iterms]} {
    error $message
  }
  global_route -start_incremental
  foreach iterm $iterms {
    set net [$iterm getNet]
    utl::warn FLW 962 "Routing [$net getName] again after DRT-1231."
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  foreach iterm $iterms {
    if {![llength [[$iterm getNet] getGuides]]} {
      error "[[$iterm getNet] getName] has no guide after the incremental global route"
    }
  }
}
if {![design_is_routed]} {
  error "The ECO left nets without a complete route."
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(ECO_OUTPUT_ODB)

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/output.spef
}
report_scenes after

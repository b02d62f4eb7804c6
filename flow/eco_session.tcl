# The session of the post-route stages (flow/eco.tcl, flow/eco_swap.tcl):
# libraries at both corners, the database ECO_INPUT_ODB with its wires
# extracted into $eco_dir/input.spef, and the functional SDC with the test
# clock. The caller sets eco_dir.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set constraints [file dirname $::env(BAGO_SDC_FILE)]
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

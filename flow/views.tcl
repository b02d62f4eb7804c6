# Timing model and abstract of the routed block for one corner, in a session
# of its own: with several corners loaded, the fast model took the slow
# clock-to-output and hid hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BAGO_SDC_FILE)
set_propagated_clock [all_clocks]

# The SDC's port drivers would be counted into every arc of the model, and
# the top level brings its own. The source latency is left out as well.
set_input_transition 10 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bago_rte_$corner $::env(VIEW_DIR)/bago_rte_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bago_rte.lef
}

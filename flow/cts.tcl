# Clock tree stage, in place of the stock one: our own trees, then repair
# with the SDC read again on the built tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set flow_dir [file dirname [info script]]

source $flow_dir/cts_pre.tcl
source $flow_dir/clock_tree.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source $flow_dir/cts_post.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

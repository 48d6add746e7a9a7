source $::env(PROJECT_DIR)/flow/clock_leaves.tcl

# Port budgets follow the built tree: read the SDC again, then repair
set ::clock_tree_built 1
read_sdc $::env(SHIMONI_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PROJECT_DIR)/flow/new_cells.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

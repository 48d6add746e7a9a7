# clock tree inverters, dont_touch through the CTS step only
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match sky130_fd_sc_hd__clkinv_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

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

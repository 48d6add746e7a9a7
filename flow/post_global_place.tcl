# Guide region off, then scan stitching
set block [ord::get_db_block]
set group [$block findGroup cordic_guide]
if {$group eq "NULL"} {
  utl::error FLW 961 "CORDIC guide group not found after global placement"
}
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion cordic_guide]

source $::env(PROJECT_DIR)/flow/scan_chains.tcl

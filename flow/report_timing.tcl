# Setup and hold at ss in one mode on a placed database, ideal clocks before
# the tree. TIMING_DB names the database, TIMING_SDC the mode's SDC.

unset -nocomplain ::env(SHIMONI_FLOW_SDC)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_db $::env(TIMING_DB)
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

puts "\n== summary, ss_100C_1v60, $::env(TIMING_SDC)"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach group {clk apb_clk asynchronous {path delay}} {
  set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {[llength $paths]} {
    puts "worst setup slack in group $group: [format %.3f [get_property [lindex $paths 0] slack]]"
  }
}
set violations [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "setup violating endpoints: $violations"

puts "\n== worst setup endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

puts "\n== worst setup path"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

puts "\n== worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3

puts "\n== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n== cells by module"
set by_module [dict create]
set area_by_module [dict create]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set parts [split [$inst getName] /]
  set module [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  if {[string match *tapvpwrvgnd* [$master getName]]} {
    set module "(taps)"
  }
  dict incr by_module $module
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area_by_module $module [expr {[dict exists $area_by_module $module] ? [dict get $area_by_module $module] + $area : $area}]
}
foreach module [lsort [dict keys $by_module]] {
  puts [format "%-24s %8d cells %12.0f um2" $module [dict get $by_module $module] [dict get $area_by_module $module]]
}

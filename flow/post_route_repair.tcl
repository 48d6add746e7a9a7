# Routed touch-up: drivers of nets that the extracted routing takes near or
# over their slew or load limits
# The flow's last slew repair reads global-route estimates. In R5 the scan-in
# net of chain 6 (buf_4, 1,539 um, 715 um of it on met1 after detailed
# routing) read 1.18 ns there and 1.57 ns in sign-off's extraction, the one
# pin over 1.5 ns. Here the routed block is extracted with the kit's OpenRCX
# rules, and the driver of each net with a pin within 10 % of its slew limit
# (1.35 ns at ss) or over its load limit takes a stronger cell of its own
# function, as after antenna repair (flow/drivers.tcl). Every other cell is
# locked, so only the resized ones move; their nets are routed again.
# Runs in the final stage after density fill (none here), on 5_route.odb,
# and writes 6_1_fill.odb in its place.

source $::env(PROJECT_DIR)/flow/drivers.tcl

set ::block [ord::get_db_block]
set ::rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set ::slew_margin 0.10
set ::touchup_log [open $::env(REPORTS_DIR)/route_touchup.log w]
fconfigure $::touchup_log -buffering line

# Each extraction runs in a session of its own (flow/extract.tcl) on the
# database as written, and its SPEF is read here.
proc extract_routed {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_RULES=$::rcx_rules EXTRACT_SPEF=$spef \
    $openroad -no_splash -exit -threads [ord::thread_count] \
    $::env(PROJECT_DIR)/flow/extract.tcl >$::env(LOG_DIR)/$name.log 2>@1
  read_spef $spef
  file delete $odb $spef
}

proc limit_report {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  puts $::touchup_log "$label: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] load pins over\n$text"
}

# Detailed routing on the routed block can stop with DRT-1231 on a pin of a
# net that was not routed again. The error names the pin only in the log. A
# second detailed_route in the same session after that error kept 78 shorts
# through 64 iterations (run R10), so the pin goes into a list beside the
# database and the stage stops; the Makefile runs the stage again in a new
# session, and this script then routes the listed pins' nets again with the
# resized cells' (at most five tries).
set ::access_list $::env(RESULTS_DIR)/touchup_access_pins.txt
proc access_pins {} {
  if {![file exists $::access_list]} { return {} }
  set handle [open $::access_list]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  return $pins
}

proc route_touchup {route_args} {
  if {![catch {detailed_route {*}$route_args} message]} {
    # leftover violations stop the stage
    set handle [open [lindex $route_args 1]]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$count} { utl::error FLW 982 "detailed routing of the touch-up left $count violations" }
    return
  }
  set log $::env(LOG_DIR)/6_1_fill.tmp.log
  set pin ""
  if {[llength [access_pins]] < 5 && [file exists $log]} {
    set handle [open $log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pin [lindex $found end]
  }
  if {$pin eq "" || [lsearch -exact [access_pins] $pin] >= 0} { error $message }
  set handle [open $::access_list a]
  puts $handle $pin
  close $handle
  puts $::touchup_log "DRT-1231 on $pin: its net is routed again in a new session"
  utl::error FLW 979 "DRT-1231 on $pin: its net is routed again in a new session"
}

set_propagated_clock [all_clocks]
extract_routed 5_4_touchup_before
set_max_transition [expr {1.5 * (1 - $::slew_margin)}] [current_design]
limit_report "routed, extracted, slew limit less [expr {int($::slew_margin * 100)}] %"
set drivers [over_limit_drivers]

set swapped {}
dict for {name net} $drivers {
  set inst [$::block findInst $name]
  set master [stronger_master [$inst getMaster]]
  if {$master eq ""} {
    utl::warn FLW 976 "driver $name ([[$inst getMaster] getName]) of $net has no stronger cell"
    puts $::touchup_log "driver $name ([[$inst getMaster] getName]) of $net: no stronger cell"
    continue
  }
  puts $::touchup_log "driver $name of $net: [[$inst getMaster] getName] to [$master getName]"
  utl::info FLW 977 "driver $name of $net: [[$inst getMaster] getName] to [$master getName]"
  lappend swapped $inst [$inst getMaster] $master
}

if {[llength $swapped]} {
  remove_fillers
  global_route -start_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  foreach inst [$::block getInsts] {
    set place([$inst getName]) [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  foreach {inst before after} $swapped {
    $inst swapMaster $after
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose

  # every net on a resized or moved cell is routed again
  set nets {}
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set resized [expr {[lsearch -exact $swapped $inst] >= 0}]
    if {!$resized && $place($name) eq [$inst getLocation]} continue
    if {!$resized} { incr moved }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach pin [access_pins] {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 983 "listed pin $pin not found" }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    puts $::touchup_log "DRT-1231 before on $pin: [$net getName] routed again"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $::touchup_log "resized [expr {[llength $swapped] / 3}], other cells moved $moved, nets routed again [dict size $nets]"
  if {$moved} { utl::error FLW 978 "the touch-up moved $moved cells that it did not resize" }
  global_route -end_incremental
  global_connect

  set route_args [list -output_drc $::env(REPORTS_DIR)/route_touchup_drc.rpt -droute_end_iter 64 -verbose 1]
  route_touchup $route_args
  # diodes are placed with every other cell locked
  for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    repair_antennas
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    route_touchup $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/route_touchup_antennas.log
  filler_placement $fill_cells
  global_connect
  check_placement

  extract_routed 5_4_touchup_after
  limit_report "after the touch-up, extracted, slew limit less [expr {int($::slew_margin * 100)}] %"
}
close $::touchup_log
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Release 2.0 ECO on the production revision's routed database: placement and
# routing of the netlist step's cells (ECO2_STEP route), hold and transition
# repair on global-route estimates of the routed result (ECO2_STEP repair),
# and routing of the nets that the repair changed, globally (ECO2_STEP
# guides) and in detail (ECO2_STEP finish)

set step $::env(ECO2_STEP)
set steps $::env(ECO2_STEPS)
set results $::env(ECO2_RESULTS)
set reports $::env(ECO2_REPORTS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(ECO2_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
file mkdir $results $reports
set_thread_count $::env(ECO2_THREADS)

# libraries and database
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}
read_db [dict get [list route $::env(ECO2_START) repair $steps/2_route.odb guides $steps/3_repair.odb \
  finish $steps/4_guides.odb] $step]
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Constraints of func with scan_en and test_mode left free, as in the flow,
# so that one session repairs the shift paths too. They name the new pins,
# so they are read once the netlist has them.
proc read_constraints {} {
  set ::env(SHIMONI_FLOW_SDC) 1
  set ::clock_tree_built 1
  source $::env(ECO2_SDC)
  set_propagated_clock [all_clocks]
}

proc timing_summary {label} {
  set lines [list "$label"]
  foreach corner $::corners {
    set slack {}
    foreach side {max min} {
      set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
      lappend slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    lappend lines [format "  %-14s setup %+.3f ns  hold %+.3f ns" $corner {*}$slack]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  lappend lines "  transition pins over: [regexp -all -line {^\s*\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text]"
  puts [join $lines \n]
  return [join $lines \n]
}

# repair_antennas names its diodes ANTENNA_<n> from the first n whose name is
# free and counts up without looking again, so a gap in the names (the
# netlist step removes the diodes of the nets it removes: 84 names between
# ANTENNA_93 and ANTENNA_2944 on the production layout) leads it to a name in
# use, where dbInst::create returns no instance and the tool stops with a
# segmentation fault in setDiodeLoc. Each free name below the highest one is
# held by an unplaced diode instance for the repair, which is then removed.
proc hold_diode_names {} {
  global block
  set top 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index] && $index > $top} { set top $index }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set holders {}
  for {set index 1} {$index < $top} {incr index} {
    if {[$block findInst ANTENNA_$index] eq "NULL"} {
      lappend holders [odb::dbInst_create $block $master ANTENNA_$index]
    }
  }
  return $holders
}

proc route_block {label {antenna_rounds 5}} {
  global block reports
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
  global_connect
  set route_args [list -output_drc $reports/eco2_${label}_drc.rpt -droute_end_iter 64 -verbose 1]
  route_detail $route_args
  if {$antenna_rounds} { write_db $::steps/${label}_routed.odb }
  # diodes are placed with every other cell locked, so that only they move
  for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    set holders [hold_diode_names]
    repair_antennas
    foreach inst $holders { odb::dbInst_destroy $inst }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    route_detail $route_args
  }
  if {$antenna_rounds} { check_antennas -report_file $reports/eco2_${label}_antennas.log }
}

# Detailed routing on the routed block can stop with DRT-1231 (a pin without
# access point) on a net that was not routed again, and a second
# detailed_route in the same session kept its shorts (the flow's final stage,
# run R10). The pin, which the error names only in the log, goes into a list
# beside the step's databases and the step stops; eco/eco2.mk then runs the
# step again in a new session, which routes the listed pins' nets again with
# the changed ones (five pins at most).
set access_list $steps/${step}_access_pins.txt
proc access_pins {} {
  if {![file exists $::access_list]} { return {} }
  set handle [open $::access_list]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  return $pins
}
proc access_nets {} {
  set nets {}
  foreach pin [access_pins] {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "listed pin $pin not found" }
    lappend nets [$iterm getNet]
  }
  return $nets
}
proc route_detail {route_args} {
  if {![catch {detailed_route {*}$route_args} message]} return
  set pin ""
  if {[llength [access_pins]] < 5 && [info exists ::env(ECO2_LOG)] && [file exists $::env(ECO2_LOG)]} {
    set handle [open $::env(ECO2_LOG)]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pin [lindex $found end]
  }
  if {$pin eq "" || [lsearch -exact [access_pins] $pin] >= 0} { error $message }
  set handle [open $::access_list a]
  puts $handle $pin
  close $handle
  error "ECO2-1231: DRT-1231 on $pin, whose net is routed again in a new session"
}

# Changed nets routed globally: their wires are removed, and global routing
# of a routed block routes only the nets without wires and writes their
# guides (as eco/eco_guides.tcl does for the production ECO). The
# incremental global route stopped on the netlist edits (a segmentation fault
# in updateDirtyRoutes), and guides drawn as the box of a net's pins stalled
# detailed routing at 5,914 violations. The layer adjustments and layers are
# the flow's (flow/pre_global_route.tcl). Every pin of these nets must then
# be reached by its guides.
source eco/stale_nets.tcl
proc route_globally {nets label} {
  global block
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  set_routing_layers -signal met1-met4 -clock met3-met4
  # Global routing here does not count the routed nets' wires, and a few
  # gcells came out one track over on the pins of crowded cells (four in a
  # trial on the base's layout); detailed routing resolves those, and the
  # report lists them.
  global_route -verbose -allow_congestion -congestion_report_file $::reports/eco2_${label}_congestion.rpt
  # stale_nets passes over nets without guides and dont_touch ones (the
  # clock leaves that take new flops), so those are looked at here
  set left {}
  set held {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { lappend left [$net getName] }
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0; lappend held $net }
  }
  foreach net [stale_nets] {
    if {$net in $nets} { lappend left [$net getName] }
  }
  foreach net $held { $net setDoNotTouch 1 }
  if {[llength $left]} { error "guides miss a pin after global routing: [join $left {, }]" }
  return $unwired
}

# cells placed with every other cell locked
proc place_only {insts} {
  global block
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  foreach inst $insts { $inst setPlacementStatus PLACED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # The base has one tie cell closer than the padding to a neighbour, so the
  # check runs without it.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

source eco/eco2_$step.tcl

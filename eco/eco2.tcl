# Release 2.0 ECO on the production revision's routed database: placement and
# routing of the netlist step's cells (ECO2_STEP route), then hold and
# transition repair on the extracted result and routing again (ECO2_STEP repair)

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
read_db [expr {$step eq "route" ? $::env(ECO2_START) : "$steps/2_route.odb"}]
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

proc route_block {label {antenna_rounds 5}} {
  global block reports
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
  global_connect
  set route_args [list -output_drc $reports/eco2_${label}_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  if {$antenna_rounds} { write_db $::steps/${label}_routed.odb }
  # diodes are placed with every other cell locked, so that only they move
  for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    repair_antennas
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    detailed_route {*}$route_args
  }
  if {$antenna_rounds} { check_antennas -report_file $reports/eco2_${label}_antennas.log }
}

# Guides of a changed net, drawn here because the incremental global route
# stopped on the netlist edits (a segmentation fault in updateDirtyRoutes): the box of its
# pins one gcell wider on every routing layer, and each pin's gcell on li1.
proc guide_net {net} {
  global block
  set tech [[ord::get_db] getTech]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set die [$block getDieArea]
  set cells {}
  foreach pin [$net getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    lassign [$pin getAvgXY] found x y
    lappend cells [list [expr {$x / $step}] [expr {$y / $step}] li1]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2 / $step}] \
      [expr {([$box yMin] + [$box yMax]) / 2 / $step}] [$layer getName]]
  }
  if {[llength $cells] < 2} return
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set limit_x [expr {[$die xMax] / $step - 1}]
  set limit_y [expr {[$die yMax] / $step - 1}]
  set area [odb::new_Rect [expr {max([lindex $xs 0] - 1, 0) * $step}] [expr {max([lindex $ys 0] - 1, 0) * $step}] \
    [expr {(min([lindex $xs end] + 1, $limit_x) + 1) * $step}] [expr {(min([lindex $ys end] + 1, $limit_y) + 1) * $step}]]
  foreach {layer via} {met1 met2 met2 met3 met3 met4 met4 met4} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $area 0
  }
  foreach cell $cells {
    lassign $cell x y layer
    set box [odb::new_Rect [expr {$x * $step}] [expr {$y * $step}] [expr {($x + 1) * $step}] [expr {($y + 1) * $step}]]
    set via [expr {$layer eq "li1" ? "met1" : $layer}]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    $guide setIsConnectedToTerm 1
  }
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

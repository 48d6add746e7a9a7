# Finish step of the release 2.0 ECO, sourced by eco/eco2.tcl: detailed
# routing of the nets that the guides step routed globally, with at most five
# rounds of antenna diodes; then a repair of the nets that extraction of that
# routing puts over the transition or load limit, their routing, and fill.

set summary [open $reports/eco2_finish.log w]
fconfigure $summary -buffering line
foreach net [access_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $summary "DRT-1231 before on a pin of [$net getName]: routed again"
}

# At most five rounds of diodes, as the flow's detailed routing allows: the
# routing that follows a round's diodes can put another net over the ratio.
# Sign-off judges what is left.
route_block finish 5
write_db $steps/5_finish.odb

# The repair step works on global-route estimates, and the detailed routes
# can be longer: on the first complete layout sign-off found 12 pins at
# 1.719 ns and 178.6 fF on a 154.7 fF nor2_4 (u_fade_counter/eco2_606), whose
# estimate had been within the limits. So the routed block is extracted in
# sessions of their own (eco/eco2_repair.tcl says why), and each net that
# the extraction puts over the limits is repaired from its driver with the
# production ECO's target, 80% of the 1.0 ns limit, scaled by estimate /
# extraction for each net as that ECO does (eco/spef_nets.tcl).
set rules {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
dict for {corner rule} $rules {
  exec env EXTRACT_ODB=$steps/5_finish.odb \
    EXTRACT_RULES=$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule.calibre \
    EXTRACT_SPEF=$steps/5_finish_$corner.spef \
    $openroad -no_splash -exit -threads $::env(ECO2_THREADS) flow/extract.tcl >$steps/5_extract_$corner.log 2>@1
}
# The netlist is flat and many of its names hold a "/", so a SPEF that
# names "/" its divider leaves nets unannotated (STA-1648: a trial read
# u_fade_counter/count_next[1] with no wire). Its divider becomes "|", as in
# sign-off's SPEF, and the production ECO's way of reading that follows.
read_constraints
foreach corner $corners {
  set spef $steps/5_finish_$corner.spef
  exec sed -i {1,40s/^\*DIVIDER \/$/*DIVIDER |/} $spef
  if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "|"} { error "$spef: divider not set to |" }
  sta::set_path_divider |
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
puts $summary [timing_summary "routed, extracted"]

# Pins over a limit, from the violators' report; a line that names a
# violation in another form stops the step.
proc pins_over_limits {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "violators' report line not read: $line"
    }
    lappend pins $pin
  }
  return $pins
}

# The nets of those pins, each by its driver pin, as spef_nets_over gives
# them: driver -> {extracted slew, pin names}.
source eco/spef_nets.tcl
set sdc [open constraints/eco/shimoni_eco_func.sdc]
if {![regexp {set_max_transition\s+([0-9.]+)} [read $sdc] -> slew_limit]} { error "no set_max_transition in the ECO's SDC" }
close $sdc
set slew_target [expr {0.8 * $slew_limit}]
set over_nets {}
foreach name [lsort -unique [pins_over_limits]] {
  # the report's names are the timing graph's, without the database's escapes
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "pin $name of the violators' report not found" }
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} { error "pin $name of the violators' report is on no net" }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    error "pin $name over a limit on [$net getName], which this step may not change"
  }
  set drivers {}
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { lappend drivers [$pin getName /] } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { lappend drivers [$port getName] } }
  if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers" }
  set names [net_pin_names $net]
  dict set over_nets [lindex $drivers 0] [list [worst_slew [list $net]] $names]
}
puts $summary "nets over a limit, extracted: [dict size $over_nets] ([join [dict keys $over_nets] {, }])"

# Each net repaired from its driver pin at its own margin, as
# repair_spef_nets in eco/spef_nets.tcl does, but with the net taken from
# that pin: sta::find_net misses some flat names that hold a "/" (it found
# u_apb_registers/_0348_ only with "/" as divider and
# u_fade_counter/count_next\[1\] only with "|").
proc repair_nets_over {margins} {
  global block held
  set nets 0
  foreach id {34 35 36 37 38 39 55 56 57} { suppress_message RSZ $id }
  dict for {driver margin} $margins {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} { error "net of $driver not found in the timing graph" }
    set inst NULL
    if {[regexp {^(.*)/[^/]+$} $driver -> inst_name]} { set inst [$block findInst $inst_name] }
    if {$inst ne "NULL" && [info exists held([$inst getName])]} { $inst setDoNotTouch 1 }
    rsz::repair_net_cmd [$pin net] 0 $margin 20
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
    incr nets
  }
  foreach id {34 35 36 37 38 39 55 56 57} { unsuppress_message RSZ $id }
  return $nets
}

if {[dict size $over_nets]} {
  # Clock tree held, as in the repair step.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
  }
  foreach pattern {df* edf* sdf* sedf* dlx* dlr* dlclkp* sdlclkp*} {
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
  }
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  # The netlist step's own cells may be sized and placed again; a driver of
  # the production revision is held, so that its net is buffered instead.
  set netlist_cells {}
  foreach name [split [string trim [read [open $steps/cells.txt]]] \n] { dict set netlist_cells $name 1 }
  array set held {}
  dict for {driver entry} $over_nets {
    if {[regexp {^(.*)/[^/]+$} $driver -> inst_name] && ![dict exists $netlist_cells $inst_name]} {
      set held($inst_name) 1
    }
  }

  # Estimates for the repair: placement's, which model the nets that the
  # repair makes; spef_margins needs the estimate to read lighter than the
  # extraction, and a net that it reads heavier keeps the plain target.
  estimate_parasitics -placement
  set margins [spef_margins $over_nets $slew_target $slew_limit]
  dict for {driver entry} $over_nets {
    if {![dict exists $margins $driver]} { dict set margins $driver [expr {100.0 * (1 - $slew_target / $slew_limit)}] }
  }
  puts $summary "slew margins (% of the limit): [spef_margin_range $margins]"
  set repaired [repair_nets_over $margins]

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      lappend added $inst
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      if {![dict exists $netlist_cells $name]} { error "the repair resized $name, a cell of the production revision" }
      lappend resized $inst
    }
  }
  set removed [llength [lmap name [array names before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
  }]]
  if {$removed} { error "the repair removed $removed cells" }
  place_only [concat $added $resized]
  puts $summary "repair: nets $repaired, cells added [llength $added], resized [llength $resized]\
    (netlist step's, placed again)"
  puts $summary "left over the limit by the estimate: [llength [spef_nets_left $over_nets $margins $slew_target $slew_limit]]"

  set nets {}
  foreach inst [concat $added $resized] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  puts $summary "nets routed again: [dict size $nets]"
  route_globally [dict values $nets] touch
  route_block touch 5
}
close $summary

filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

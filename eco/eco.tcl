# Production ECO on the routed shimoni database: hold with 60 ps of
# uncertainty and a 1.0 ns transition limit, by sizing and buffering only

set base $::env(ECO_START)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(ECO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
file mkdir $results $reports
set_thread_count $::env(ECO_THREADS)

# libraries and database
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}
read_db $base
set block [ord::get_db_block]

# Constraints of func with scan_en and test_mode left free, as in the flow,
# so that one session repairs the shift paths too.
set ::env(SHIMONI_FLOW_SDC) 1
set ::clock_tree_built 1
source constraints/eco/shimoni_eco_func.sdc
set_propagated_clock [all_clocks]

# extracted parasitics of the base, one file a corner
foreach corner $corners {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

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
set summary [open $reports/eco_summary.log w]
fconfigure $summary -buffering line
puts $summary [timing_summary "base, signoff's SPEF"]

# Clock tree held: its nets stay as they are, and no flop or clock gate is
# resized, so every sink keeps its cell. A dont_touch on the tree's cells
# would stop buffering at their data pins (RSZ-3006), so they are compared
# after the repair instead.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach pin [$net getITerms] { dict set clock_cells [[$pin getInst] getName] [[[$pin getInst] getMaster] getName] }
}
foreach pattern {df* edf* sdf* sedf* dlx* dlr* dlclkp* sdlclkp*} {
  set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}
puts $summary "clock-tree cells and sinks: [dict size $clock_cells]"

remove_fillers

# every cell as the base has it
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# Nets that sign-off's SPEF puts over the repair's transition target. The
# repair estimates nets from the base's global routes, and these read some
# nets lighter than the SPEF: R11's net123 reads 0.96 ns from the SPEF and
# 0.74 ns from the estimate, so a repair to 0.8 ns left it as it was and
# sign-off found it at 1.002 ns (E7). Each such net that the estimate reads
# lighter is repaired from its driver pin in every round with its target
# scaled by estimate / SPEF (eco/spef_nets.tcl).
source eco/spef_nets.tcl
set sdc [open constraints/eco/shimoni_eco_func.sdc]
if {![regexp {set_max_transition\s+([0-9.]+)} [read $sdc] -> slew_limit]} { error "no set_max_transition in the ECO's SDC" }
close $sdc
set slew_target [expr {0.8 * $slew_limit}]
set spef_nets [spef_nets_over $slew_target]
puts $summary "nets over [format %.2f $slew_target] ns in sign-off's SPEF: [dict size $spef_nets]"

# Nets that the start database (eco/eco_guides.tcl) routed globally again,
# because their old guides missed a pin: they have no wires, are repaired
# like every other net and are routed in detail at the end.
source eco/stale_nets.tcl
set stale {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend stale $net
  }
}
set left [stale_nets]
if {[llength $left]} {
  error "guides miss a pin on [join [lmap net $left { $net getName }] {, }]: eco/eco_guides.tcl did not run on $base"
}
puts $summary "nets without wires at the start, routed in detail at the end: [llength $stale]\
  ([join [lmap net $stale { $net getName }] {, }])"

global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set leftover 0

proc changed_cells {} {
  global block before
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      lappend added $inst
    } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  return [list $added $resized]
}

# Free room in a row: its segments less every placed cell and macro, and a
# site either side of each tie cell (npc.2). A cell fits at x when
# [x, x + width) lies in a segment and overlaps nothing.
proc occupancy {} {
  global block site_width
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= [$box yMin] && [$bounds yMin] < [$box yMax]} {
          dict lappend taken [$bounds yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
      }
    }
  }
  return $taken
}

proc fits {taken segments y left right self} {
  set inside 0
  foreach {start end} [dict get $segments $y] {
    if {$left >= $start && $right <= $end} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach cell [dict get $taken $y] {
    lassign $cell start end name
    if {$name ne $self && $start < $right && $end > $left} { return 0 }
  }
  return 1
}

# drive strengths of each cell function
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> function drive]} { dict lappend drives $function [list $drive $master] }
  }
}

# sizes to try, the repair's first
proc sizes {chosen base} {
  global drives
  set masters [list $chosen]
  if {![regexp {^(.*)_([0-9]+)$} [$chosen getName] -> function top]} { return $masters }
  set bottom 0
  regexp {_([0-9]+)$} $base -> bottom
  foreach size [lsort -integer -decreasing -index 0 [dict get $drives $function]] {
    lassign $size drive master
    if {$drive < $top && $drive > $bottom} { lappend masters $master }
  }
  return $masters
}

# Held cells keep their cell and place. The repair may size one again, so it
# is put back afterwards and its output nets are repaired on their own, with
# the cell dont_touch for that net only. A dont_touch cell that is a load
# stops repair_design with RSZ-3006 when it buffers in front of its pin.
proc restore_held {} {
  global block held
  set restored {}
  foreach name [array names held] {
    set inst [$block findInst $name]
    lassign $held($name) master x y orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} continue
    set status [$inst getPlacementStatus]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    lappend restored $inst
  }
  return $restored
}

proc repair_held_nets {insts} {
  global block
  set count [llength [$block getInsts]]
  set nets 0
  foreach id {34 35 36 37 55 56 57} { suppress_message RSZ $id }
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL"} { error "net [$net getName] of held cell [$inst getName] not found in the timing graph" }
      $inst setDoNotTouch 1
      # no wire-length limit, slew and load margins of 20 % as in repair_design
      # above, or the scaled slew margin of a net over its target in the SPEF
      set margin 20
      if {[dict exists $::spef_margins [$pin getName /]]} { set margin [dict get $::spef_margins [$pin getName /]] }
      rsz::repair_net_cmd $sta_net 0 $margin 20
      $inst setDoNotTouch 0
      incr nets
    }
  }
  foreach id {34 35 36 37 55 56 57} { unsuppress_message RSZ $id }
  return [list $nets [expr {[llength [$block getInsts]] - $count}]]
}

set segments {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  dict lappend segments [$bounds yMin] [$bounds xMin] [$bounds xMax]
  dict set orients [$bounds yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Repair, then place. New cells go wherever there is room. A resized cell
# stays where it is if it fits, else takes the nearest free place within a
# few sites: 5 sites (2.3 um) along its row, or one row up or down within
# as many sites. One that finds none tries the smaller drives of its
# function in the same way, and failing those gets its own cell back. From
# then on it is held at that cell, and its nets are buffered instead. A
# further round repairs what placing the new cells and holding changed.
#
# The repair estimates every net from the base's global routes, which read
# setup 0.08 ns worse than the SPEF. With the SPEF alone the nets that it
# changes get no wire model (EST-0027), so new buffers and larger drivers
# look free: a trial that way left 117 pins over the limit and a setup miss
# of 0.2 ns. Slew, load and hold margins are the base flow's.
set max_rounds 3
set spef_margins {}
for {set round 1} {1} {incr round} {
  estimate_parasitics -global_routing
  if {$round == 1} {
    puts $summary [timing_summary "base, global-route estimate"]
    set spef_margins [spef_margins $spef_nets $slew_target $slew_limit]
    set over [spef_nets_left $spef_nets $spef_margins $slew_target $slew_limit]
    set expected [llength [lmap driver [dict keys $spef_margins] {
      if {[lindex [dict get $spef_nets $driver] 0] > $slew_limit} { set driver } else continue
    }]]
    puts $summary "of those, read lighter by the estimate: [dict size $spef_margins], margins\
      [spef_margin_range $spef_margins] %; over the limit before the repair: [llength $over] by the check,\
      $expected in the SPEF"
    # the check after the repair must find the unrepaired nets over the limit
    if {[llength $over] != $expected} { error "check of the SPEF nets finds [llength $over] unrepaired nets over the limit, the SPEF $expected" }
  }
  repair_design -slew_margin 20 -cap_margin 20
  lassign [repair_held_nets [restore_held]] nets buffers
  if {$nets} { puts $summary "round $round: $nets nets of held cells repaired again, $buffers buffers" }
  set count [llength [$block getInsts]]
  lassign [repair_spef_nets $spef_margins] nets resized
  puts $summary "round $round: $nets SPEF nets repaired at their scaled target, $resized drivers resized,\
    [expr {[llength [$block getInsts]] - $count}] buffers"
  repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

  # Hold endpoints that the repair leaves (RSZ-0064) get a delay cell at
  # the endpoint pin.
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[$pin is_top_level_port]} continue
    # named like the resizer's own hold buffers, so that they are counted
    # with them
    set label hold[expr {900000 + [incr leftover]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
      -buffer_name $label -net_name ${label}_net
  }

  # repair_timing takes its parasitics from the routing when the block reads
  # as routed, so the held cells' nets are estimated from global routes again.
  set restored [restore_held]
  if {[llength $restored]} {
    estimate_parasitics -global_routing
    lassign [repair_held_nets $restored] nets buffers
    puts $summary "round $round: [llength $restored] held cells sized by the timing repair, restored; $buffers buffers"
  }

  dict for {name master} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "clock-tree cell $name changed by the repair" }
  }
  lassign [changed_cells] added resized

  # new cells, with every other cell locked and the resized ones in their
  # base cells meanwhile
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $added { $inst setPlacementStatus PLACED }
  foreach inst $resized {
    set name [$inst getName]
    set size($name) [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [lindex $before($name) 0]]
    $inst setPlacementStatus PLACED
    $inst setOrient [lindex $before($name) 4]
    $inst setLocation {*}[lrange $before($name) 2 3]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement

  # resized cells, nearest free place first
  set offsets {}
  foreach rows {0 -1 1} {
    for {set sites 0} {$sites <= 5} {incr sites} {
      lappend offsets [list $sites $rows]
      if {$sites} { lappend offsets [list -$sites $rows] }
    }
  }
  set taken [occupancy]
  set smaller 0
  set own 0
  foreach inst $resized {
    set name [$inst getName]
    lassign $before($name) base status x y orient
    set spot ""
    foreach master [sizes $size($name) $base] {
      set width [$master getWidth]
      foreach offset $offsets {
        lassign $offset sites rows
        set left [expr {$x + $sites * $site_width}]
        set row_y [expr {$y + $rows * $row_height}]
        if {![dict exists $segments $row_y]} continue
        if {[fits $taken $segments $row_y $left [expr {$left + $width}] $name]} { set spot [list $left $row_y]; break }
      }
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      set held($name) [list $base $x $y $orient]
      incr own
      continue
    }
    # setOrient keeps the origin, not the lower-left corner, so it goes first
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation {*}$spot
    $inst setPlacementStatus LOCKED
    dict lappend taken [lindex $spot 1] [list [lindex $spot 0] [expr {[lindex $spot 0] + $width}] $name]
    if {$master ne $size($name)} { incr smaller }
    if {$master ne $size($name) || [info exists held($name)]} {
      set held($name) [list [$master getName] {*}$spot [dict get $orients $row_y]]
    }
  }
  puts $summary "round $round: [expr {$smaller + $own}] resized cells without room at the repair's size;\
    $smaller took a smaller drive, $own their own cells"
  if {$smaller + $own == 0 && $round >= 2} break
  # Cells still without room after the last round keep what they have now:
  # their own cell in their own place, or the smaller drive that fitted.
  # Their nets are not repaired again; sign-off judges them. (R6's base
  # left one such cell, and the stage used to stop here.)
  if {$round == $max_rounds} {
    set message "[expr {$smaller + $own}] resized cells still without room after $round rounds:\
      $smaller at a smaller drive, $own at their own cells, nets not repaired again"
    utl::warn FLW 979 $message
    puts $summary $message
    break
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} { $inst setPlacementStatus [lindex $before($name) 1] } else { $inst setPlacementStatus PLACED }
}
set own 0
foreach name [array names held] {
  if {[lindex $held($name) 0] eq [lindex $before($name) 0]} { incr own }
}
puts $summary "hold endpoints mended by hand: $leftover; held cells: [array size held], [expr {[array size held] - $own}] at a smaller drive, $own at their own cells"

# The base has one tie cell closer than the padding to a neighbour, so the
# check runs without it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# moved cells, and the largest move in sites and rows
set site [[lindex [$block getRows] 0] getSite]
set moved {}
set worst_move {0 0 ""}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  lassign $before($name) master status x y
  lassign [$inst getLocation] new_x new_y
  if {$new_x == $x && $new_y == $y} continue
  lappend moved $inst
  set move [list [expr {abs($new_x - $x) / [$site getWidth]}] [expr {abs($new_y - $y) / [$site getHeight]}] $name]
  if {[lindex $move 0] + 10 * [lindex $move 1] > [lindex $worst_move 0] + 10 * [lindex $worst_move 1]} { set worst_move $move }
}
puts $summary "cells added [llength $added], resized [llength $resized], moved [llength $moved];\
  largest move [lindex $worst_move 0] sites and [lindex $worst_move 1] rows ([lindex $worst_move 2])"

# new wiring for every net on a changed cell
set nets {}
foreach inst [concat $added $resized $moved] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net $stale { dict set nets [$net getName] $net }
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $summary "nets rerouted: [dict size $nets]"
estimate_parasitics -global_routing
puts $summary [timing_summary "after repair, global-route estimate"]
set over [spef_nets_left $spef_nets $spef_margins $slew_target $slew_limit]
if {[llength $over]} {
  puts $summary "SPEF nets over the limit after the repair, estimate scaled by SPEF / estimate: [join $over {, }]"
  close $summary
  error "[llength $over] nets over the transition limit after the repair, estimate scaled by SPEF / estimate: [join $over {, }]"
}
puts $summary "SPEF nets over the limit after the repair, estimate scaled by SPEF / estimate: 0"
close $summary
if {[info exists ::env(ECO_DRY_RUN)]} { exit }

global_route -end_incremental

# supplies of the new cells, as the power grid connects them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

# Routing, then antennas until clean. Each round routes the whole block
# again (about 5 minutes on 4 threads); on R2 three rounds left one long
# scan-enable branch over its side-area ratio.
set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# Diodes are placed with every other cell locked, so that only they move.
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  repair_antennas
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

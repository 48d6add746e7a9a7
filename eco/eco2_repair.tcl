# Repair step of the release 2.0 ECO, sourced by eco/eco2.tcl

# The routed database is extracted in sessions of their own, as the flow's
# final stage does, because OpenRCX leaves segments that stop a later
# detailed route. The kit's max, min and nom rules stand for the ss, ff and
# tt corners.
set rules {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
dict for {corner rule} $rules {
  exec env EXTRACT_ODB=$steps/2_route.odb \
    EXTRACT_RULES=$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rule.calibre \
    EXTRACT_SPEF=$steps/2_route_$corner.spef \
    $openroad -no_splash -exit -threads $::env(ECO2_THREADS) flow/extract.tcl >$steps/2_extract_$corner.log 2>@1
}

# The extracted routing, for the summary's first figures
read_constraints
foreach corner $corners {
  read_spef -corner $corner $steps/2_route_$corner.spef
}
set summary [open $reports/eco2_summary.log w]
fconfigure $summary -buffering line
puts $summary [timing_summary "functional change routed, extracted"]

# Clock tree held: its nets stay as they are, and no flop or clock gate is
# resized, so every sink keeps its cell.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach pin [$net getITerms] { dict set clock_cells [[$pin getInst] getName] [[[$pin getInst] getMaster] getName] }
}
foreach pattern {df* edf* sdf* sedf* dlx* dlr* dlclkp* sdlclkp*} {
  set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}

remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

# The repair estimates every net from the global routes in the database, as
# the production ECO does. With the extracted parasitics alone the nets that
# it makes get no wire model (EST-0027), so new buffers and larger drivers
# look free: a trial that way on the base's layout left 630 pins over the
# limit and a setup miss of 9.8 ns on the new read-data cones, whose cells
# lie up to 400 um from their loads. The incremental global route stopped
# on the netlist step's edits (a segmentation fault in updateDirtyRoutes)
# but serves here, where the repair only adds and sizes cells.
global_route -start_incremental
estimate_parasitics -global_routing
puts $summary [timing_summary "functional change routed, global-route estimate"]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

# Hold endpoints that the repair leaves (RSZ-0064) get a delay cell at the
# endpoint pin, named like the resizer's own hold buffers.
set leftover 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} continue
  set label hold[expr {910000 + [incr leftover]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
    -buffer_name $label -net_name ${label}_net
}

dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "clock-tree cell $name changed by the repair" }
}

set removed [llength [lmap name [array names before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
if {$removed} { error "the repair removed $removed cells, whose nets would keep their old wires" }
# The netlist step's own cells that the repair sizes are placed again with
# the new ones, since they have no place in the production revision to keep.
set netlist_cells {}
foreach name [split [string trim [read [open $steps/cells.txt]]] \n] { dict set netlist_cells $name 1 }
set added {}
set resized {}
set resized_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    if {[dict exists $netlist_cells $name]} { lappend resized_new $inst } else { lappend resized $inst }
  }
}

# Free room in a row: its segments less every placed cell and macro, and a
# site either side of each tie cell (npc.2).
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

set segments {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  dict lappend segments [$bounds yMin] [$bounds xMin] [$bounds xMax]
  dict set orients [$bounds yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A resized cell stays where it is if it fits, else takes the nearest free
# place within 5 sites along its row or one row up or down. One that finds
# none gets its own cell back, and sign-off judges its net as it stands.
foreach inst $resized {
  set name [$inst getName]
  set size($name) [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster [lindex $before($name) 0]]
  $inst setPlacementStatus PLACED
  $inst setOrient [lindex $before($name) 4]
  $inst setLocation {*}[lrange $before($name) 2 3]
  $inst setPlacementStatus [lindex $before($name) 1]
}
set offsets {}
foreach rows {0 -1 1} {
  for {set sites 0} {$sites <= 5} {incr sites} {
    lappend offsets [list $sites $rows]
    if {$sites} { lappend offsets [list -$sites $rows] }
  }
}
set taken [occupancy]
set own {}
foreach inst $resized {
  set name [$inst getName]
  lassign $before($name) base status x y orient
  set master $size($name)
  set width [$master getWidth]
  set spot ""
  foreach offset $offsets {
    lassign $offset sites rows
    set left [expr {$x + $sites * $site_width}]
    set row_y [expr {$y + $rows * $row_height}]
    if {![dict exists $segments $row_y]} continue
    if {[fits $taken $segments $row_y $left [expr {$left + $width}] $name]} { set spot [list $left $row_y]; break }
  }
  if {$spot eq ""} {
    lappend own $name
    continue
  }
  # setOrient keeps the origin, not the lower-left corner, so it goes first
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $orients [lindex $spot 1]]
  $inst setLocation {*}$spot
  $inst setPlacementStatus $status
  dict lappend taken [lindex $spot 1] [list [lindex $spot 0] [expr {[lindex $spot 0] + $width}] $name]
}
puts $summary "resized cells without room, kept at their own cells: [llength $own] $own"

place_only [concat $added $resized_new]

# moved cells, and the largest move in sites and rows
set moved {}
set worst_move {0 0 ""}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [dict exists $netlist_cells $name]} continue
  lassign $before($name) master status x y
  lassign [$inst getLocation] new_x new_y
  if {$new_x == $x && $new_y == $y} continue
  lappend moved $inst
  set move [list [expr {abs($new_x - $x) / $site_width}] [expr {abs($new_y - $y) / $row_height}] $name]
  if {[lindex $move 0] + 10 * [lindex $move 1] > [lindex $worst_move 0] + 10 * [lindex $worst_move 1]} { set worst_move $move }
}
puts $summary "repair: cells added [llength $added], resized [expr {[llength $resized] - [llength $own]}]\
  and [llength $resized_new] of the netlist step's cells (placed again), moved [llength $moved];\
  largest move [lindex $worst_move 0] sites and [lindex $worst_move 1] rows ([lindex $worst_move 2]);\
  hold endpoints mended by hand: $leftover"

set nets {}
foreach inst [concat $added $resized $resized_new $moved] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
estimate_parasitics -global_routing
puts $summary [timing_summary "after repair, global-route estimate"]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $summary "nets to route again: [dict size $nets]"
close $summary

# The changed nets are routed in the finish step (eco/eco2_finish.tcl), in a
# session of its own: the incremental global route stopped here on one of
# them with a heap underflow in its maze routing (GRT-0183).
write_db $steps/3_repair.odb

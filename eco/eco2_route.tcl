# Route step of the release 2.0 ECO, sourced by eco/eco2.tcl

# Netlist edits of eco/eco2_netlist.py
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "netlist edit: no [string tolower $kind] $name" }
  return $object
}
proc add_cell {master name} { odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name }
proc add_net {name} { odb::dbNet_create $::block $name }
proc free_pin {inst pin} { [[find_object Inst $inst] findITerm $pin] disconnect }
proc join_port {port net} { [find_object BTerm $port] connect [find_object Net $net] }
proc free_port {port} { [find_object BTerm $port] disconnect }
proc remove_cell {inst} { odb::dbInst_destroy [find_object Inst $inst] }
proc remove_net {net} { odb::dbNet_destroy [find_object Net $net] }
proc place_cell {inst x y} {
  set cell [find_object Inst $inst]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
# clock nets of the production ECO are dont_touch
proc join_pin {inst pin net} {
  set net [find_object Net $net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [[find_object Inst $inst] findITerm $pin] connect $net
  $net setDoNotTouch $held
}


set summary [open $reports/eco2_route.log w]
fconfigure $summary -buffering line
remove_fillers
source $steps/1_netlist.tcl

# new cells
set added {}
foreach name [split [string trim [read [open $steps/cells.txt]]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "new cell $name not in the netlist step's database" }
  lappend added $inst
}
place_only $added
puts $summary "cells placed: [llength $added]"
write_db $steps/1_netlist.odb
if {[info exists ::env(ECO2_PLACE_ONLY)]} { exit }

# changed nets, routed anew: globally, then in detail
set nets {}
foreach name [split [string trim [read [open $steps/nets.txt]]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend nets $net }
}
foreach net [access_nets] {
  if {$net ni $nets} { lappend nets $net }
  puts $summary "DRT-1231 before on a pin of [$net getName]: routed again"
}
# nets whose guides miss a pin, as the repair step's estimates need them
foreach net [stale_nets] {
  if {$net ni $nets} { lappend nets $net }
  puts $summary "guides miss a pin of [$net getName]: routed again"
}
# The constraints name the clocks, so that global routing keeps the clock
# leaves that take new flops on the flow's clock layers.
read_constraints
set unwired [route_globally $nets route]
puts $summary "nets routed again: [llength $nets] ($unwired without wires in all)"
write_db $steps/1_guides.odb
close $summary

# Antennas are left to the repair step's routing.
route_block route 0

# Detailed routing moves the access points of pins beside the new cells, so
# some routed nets' guides miss a pin (156 in a trial on the base's layout),
# and the repair step's estimates would stop on them (RSZ-0074). They are
# routed globally again without wires, as eco/eco_guides.tcl does for the
# production ECO, and the repair step routes them in detail.
set summary [open $reports/eco2_route.log a]
set stale [stale_nets]
if {[llength $stale]} { route_globally $stale route_stale }
puts $summary "nets whose guides miss a pin after detailed routing, routed globally again: [llength $stale]"
close $summary
write_db $steps/2_route.odb

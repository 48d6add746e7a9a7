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

# changed nets, wired anew
set nets 0
foreach name [split [string trim [read [open $steps/nets.txt]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  guide_net $net
  incr nets
}
puts $summary "nets routed again: $nets"
close $summary

# Antennas are left to the repair step's routing.
route_block route 0
write_db $steps/2_route.odb

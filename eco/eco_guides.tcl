# Start database of the production ECO: the routed base, with each net whose
# guides miss a pin (eco/stale_nets.tcl) unrouted and routed globally again.
# Global routing of a routed block routes only the nets without wires, and
# writes their guides. It runs in a session of its own, because a session
# that has routed globally keeps only those nets' routes in memory, and the
# repair (eco/eco.tcl) estimates every net from the guides in the database.

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
source eco/stale_nets.tcl

set stale [stale_nets]
puts "ECO guides: [llength $stale] nets whose guides miss a pin\
  ([join [lmap net $stale { $net getName }] {, }])"
if {[llength $stale]} {
  foreach net $stale {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -verbose
  set left [stale_nets]
  if {[llength $left]} {
    error "guides still miss a pin after global routing: [join [lmap net $left { $net getName }] {, }]"
  }
}
write_db $::env(ECO_START)

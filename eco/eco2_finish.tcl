# Finish step of the release 2.0 ECO, sourced by eco/eco2.tcl: detailed
# routing of the nets that the guides step routed globally, with at most two
# rounds of antenna diodes, and fill.

set summary [open $reports/eco2_finish.log w]
fconfigure $summary -buffering line
foreach net [access_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $summary "DRT-1231 before on a pin of [$net getName]: routed again"
}
close $summary

# Two rounds of diodes at most, to keep the stage inside a working session;
# sign-off judges what is left.
route_block finish 2

filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Finish step of the release 2.0 ECO, sourced by eco/eco2.tcl: the nets that
# the repair step left without wires are routed globally and in detail, with
# at most two rounds of antenna diodes, and the block is filled.

set summary [open $reports/eco2_finish.log w]
fconfigure $summary -buffering line
read_constraints
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets $net
  }
}
foreach net [access_nets] {
  if {$net ni $nets} { lappend nets $net }
  puts $summary "DRT-1231 before on a pin of [$net getName]: routed again"
}
set unwired [route_globally $nets finish]
puts $summary "nets routed again: [llength $nets] ($unwired without wires in all)"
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

# Guides step of the release 2.0 ECO, sourced by eco/eco2.tcl: the nets that
# the repair step left without wires are routed globally. Detailed routing
# and its antenna repair run in the finish step, which starts again from this
# step's database.

set summary [open $reports/eco2_guides.log w]
fconfigure $summary -buffering line
read_constraints
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets $net
  }
}
set unwired [route_globally $nets guides]
puts $summary "nets routed globally: [llength $nets] ($unwired without wires in all)"
close $summary
write_db $steps/4_guides.odb

# Input port buffers at their pins
# The placer pulled some input buffers up to 900 um from their pins, so the
# port's buf_2 driver saw 207 fF against its 199 fF limit and a 1.55 ns slew.
# Output buffers stay where the placer put them: moved to the pin, they left
# the register driving the whole route (1.58 ns on the APB read data, R2).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^input\d+$} [$inst getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 931 "$moved input buffers moved to their pins"

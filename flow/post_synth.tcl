# Logic that reaches no output goes before the floorplan is sized.
eliminate_dead_logic

# Scan flops in place of the plain ones, so that the floorplan is sized with
# them. Note that scan_replace takes sdfrbp for a reset flop even where
# nothing reads Q_N.
scan_replace

# Until the chains are stitched, each scan flop shifts its own output back in,
# and every scan enable is on scan_en.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match {sky130_fd_sc_hd__s*df*} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 901 "scan flop [$inst getName] has no output net"
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en
  }
  if {[$data getNet] eq "NULL"} {
    $data connect $output
  }
  incr joined
}
utl::info FLW 902 "$joined scan flops tied to scan_en, each shifting into itself"

# Port buffers at their pins
# The placer pulled some input buffers up to 900 um from their pins, so the
# port's buf_2 driver saw 207 fF against its 199 fF limit and a 1.55 ns slew.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 931 "$moved port buffers moved to their pins"

# core reset level for the APB status
# The reset tree took 5.4 ns at ss to reach this synchroniser, which left the
# crossing no room in shift mode, where the pin's budget is 10 ns of the
# 12.2 ns bound. A buffer of its own takes the pin straight to it.
set status_flop [$block findInst {u_apb_registers/u_core_reset_sync/stage\[0\]$_DFF_PN1_}]
if {$status_flop eq "NULL"} {
  utl::error FLW 932 "core reset status synchroniser not found"
}
set data [$status_flop findITerm D]

# the D pin must see the pin's level through plain buffers only
set term $data
while {[llength [[$term getNet] getBTerms]] == 0} {
  set driver NULL
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL" || ![regexp {sky130_fd_sc_hd__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 933 "the core reset status synchroniser is not fed from rst_n through buffers"
  }
  set term [[$driver getInst] findITerm A]
}
if {[[lindex [[$term getNet] getBTerms] 0] getName] ne "rst_n"} {
  utl::error FLW 934 "the core reset status synchroniser is fed from another pin"
}
set status_net [odb::dbNet_create $block rst_n_status]
$data disconnect
$data connect $status_net
set status_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] rst_n_status_buffer]
[$status_buffer findITerm A] connect [[$block findBTerm rst_n] getNet]
[$status_buffer findITerm X] connect $status_net
set box [[$block findBTerm rst_n] getBBox]
$status_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + 4 * 2720}]
$status_buffer setPlacementStatus PLACED

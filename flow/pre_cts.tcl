# Entry buffers and section gates ahead of the clock tree
source $::env(PROJECT_DIR)/flow/new_cells.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc pin_centre {port} {
  set box [$port getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc insert_driver {block master name net_name driver_term location} {
  set old_net [$driver_term getNet]
  set new_net [odb::dbNet_create $block $net_name]
  $driver_term disconnect
  $driver_term connect $new_net
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $old_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# entry buffers
# A clkbuf_16 at each clock pin. The SDC drives every input with buf_2,
# which alone took 1.3 to 1.7 ns at ss to charge the wire from the pin to
# the tree's root. The port keeps its net, because the netlist names that net
# after the port, and the loads move to a new net behind the buffer.
foreach clock {clk apb_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set tree_net [odb::dbNet_create $block ${clock}_entry]
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $tree_net
  }
  set buffer [odb::dbInst_create $block $clock_buffer ${clock}_entry_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  $buffer setLocation [pin_centre $port] [expr {[$core yMin] + $row_height * 2}]
  $buffer setPlacementStatus PLACED
}

# band edge above the south macro row
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] && [$box yMax] > $band_bottom} {
      set band_bottom [$box yMax]
    }
  }
}

# section gates
# The gates stand in one column in the band at the mouth of the clock's
# channel, each with a clkbuf_16 beside it. The gate alone took 0.9 ns at ss
# to drive the wire to its tree's root.
set x [expr {[pin_centre [$block findBTerm clk]] - 12 * $site_width}]
set y [expr {$band_bottom + 2 * $row_height}]
foreach section {front arith unwrap back} {
  set gate [$block findInst u_gate_$section/u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 920 "no clock gate u_gate_$section/u_cell"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set output [$gate findITerm GCLK]
  set buffer_x [expr {$x + [[$gate getMaster] getWidth] + 2 * $site_width}]
  insert_driver $block $clock_buffer clk_${section}_driver clk_${section}_gated $output [list $buffer_x $y]
  set y [expr {$y + $row_height}]
}
global_connect

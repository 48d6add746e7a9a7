# Leaf buffers for registers that the tree left on its upper nets
# The tree builder hangs some registers straight on a trunk net beside the
# buffers of the next level. Those clock pins saw slews up to 0.48 ns at tt,
# against sign-off's 150 ps, and came up to 0.5 ns early. Each such group gets
# a clkbuf_8 at its centre. A buffer beside each SRAM clock pin helped its
# slew too, but made the SRAMs 0.37 ns later than every register.
set block [ord::get_db_block]
set leaf_count 0

proc clock_buffer_master {inst} {
  return [regexp {sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)} [[$inst getMaster] getName]]
}

proc is_sink {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$term getMTerm] getName] eq "clk0"}]
  }
  return [expr {[[$term getMTerm] getName] eq "CLK" && ![clock_buffer_master $inst]}]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    lappend nets $net
  }
}

foreach net $nets {
  set driver NULL
  set sinks {}
  set others 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[is_sink $term]} {
      lappend sinks $term
    } elseif {![string match sky130_fd_sc_hd__diode* [[[$term getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} {
    continue
  }

  set registers {}
  foreach term $sinks {
    if {![[[$term getInst] getMaster] isBlock]} {
      lappend registers $term
    }
  }

  # registers beside other buffers on a trunk net
  if {$others && [llength $registers]} {
    set x 0
    set y 0
    set pins {}
    foreach term $registers {
      lassign [[$term getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend pins [get_pins [[$term getInst] getName]/CLK]
    }
    set count [llength $registers]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
      -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
      -buffer_name clk_trunk_leaf
    incr leaf_count
  }
}
utl::info FLW 940 "$leaf_count clock leaf buffers added"

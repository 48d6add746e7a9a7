# A buffer beside every SRAM pin in use
# The SRAM inputs have a small gate area (ANTENNAGATEAREA 0.06 in the run-time
# LEF), so a long route into one breaks the antenna ratio, and diodes alone
# left 8 to 18 nets open after detailed routing. Their slews also reached
# 1.69 ns at ss, and an output's load 28.7 fF against its 27.6 fF limit. With
# a buffer at each pin the long routes start and end on standard cells.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk0"} {
      continue
    }
    set box [$term getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    if {[$term isInputSignal] && ![string match *1* [regsub {\[.*} $name ""]]} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
        -load_pins [get_pins [$inst getName]/$name] -location $location \
        -buffer_name [$inst getName]_input
      incr count
    } elseif {[$term isOutputSignal] && [llength [$net getITerms]] > 1} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
        -net [get_nets [$net getName]] -location $location \
        -buffer_name [$inst getName]_output
      incr count
    }
  }
}
utl::info FLW 930 "$count SRAM pins buffered"

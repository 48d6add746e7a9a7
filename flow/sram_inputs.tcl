# A buffer beside every SRAM input pin
# The SRAM pins have a small gate area (ANTENNAGATEAREA 0.06 in the run-time
# LEF), so a long route into one breaks the antenna ratio, and diodes alone
# left 14 nets open after detailed routing. With a buffer at the pin the long
# route ends on a standard-cell gate instead.
set block [ord::get_db_block]
set sram_buffer sky130_fd_sc_hd__buf_4
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [string match *1* [regsub {\[.*} $name ""]]} {
      continue
    }
    if {$name eq "clk0"} {
      continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -buffer_cell $sram_buffer \
      -load_pins [get_pins [$inst getName]/$name] -location [list $x $y] \
      -buffer_name [$inst getName]_input_$count
    incr count
  }
}
utl::info FLW 930 "$count SRAM inputs buffered at their pins"
detailed_placement

# Hold endpoints and transition misses of one mode and corner on a routed
# database, with its extracted SPEF. MEASURE_DB, MEASURE_SPEF, MEASURE_SDC,
# MEASURE_CORNER (ss_100C_1v60 and so on), MEASURE_OUT (a TSV).

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(MEASURE_CORNER)
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(MEASURE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(MEASURE_DB)

# constraints, then parasitics, as sign-off reads them
unset -nocomplain ::env(SHIMONI_FLOW_SDC)
set ::clock_tree_built 1
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MEASURE_SPEF)] 1]
read_spef $::env(MEASURE_SPEF)
sta::set_path_divider /

set out [open $::env(MEASURE_OUT) w]
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# worst slacks
puts $out "worst\tsetup\t[ns [sta::worst_slack_cmd max]]"
puts $out "worst\thold\t[ns [sta::worst_slack_cmd min]]"

# hold endpoints up to 50 ps of slack
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out "hold\t[ns [$path slack]]\t[get_full_name [$path pin]]\t[get_full_name [get_property $path startpoint]]"
}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out "setup\t[ns [$path slack]]\t[get_full_name [$path pin]]\t[get_full_name [get_property $path startpoint]]"
}

# transition misses, with each net's driver and loads
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 4
set text [sta::redirect_string_end]
set block [ord::get_db_block]

# source of a net through buffers and inverters: a port or a cell's output
proc root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "undriven" }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_\d+$} [$master getName]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName] [$master getName]"
    }
    foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  return "deep"
}
set seen {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
  if {[llength [get_pins -quiet $pin]]} {
    set dbnet [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  } else {
    set dbnet [[$block findBTerm $pin] getNet]
  }
  set name [$dbnet getName]
  set driver ""
  set loads {}
  foreach iterm [$dbnet getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { set driver "$label [[[$iterm getInst] getMaster] getName]" } else { lappend loads [[$iterm getMTerm] getName] }
  }
  foreach bterm [$dbnet getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" } else { lappend loads port }
  }
  set histogram {}
  foreach load $loads { dict incr histogram $load }
  puts $out "slew\t$pin\t$slew\t$limit\t$name\t[$dbnet getSigType]\t$driver\t[llength $loads]\t$histogram\t[root $dbnet]"
}
close $out

# worst hold path, with its uncertainty
report_checks -path_delay min -format full_clock_expanded -digits 4

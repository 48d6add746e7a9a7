# Driver sizing against the slew and load limits, shared by the global-route
# hook (flow/post_global_route.tcl) and the routed touch-up
# (flow/post_route_repair.tcl)

# Instance name -> net name of every driver of a net with a pin over its
# slew or load limit, as the timer counts them.
proc over_limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set drivers {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    incr pins
    if {[llength [get_pins -quiet $pin]]} {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    } else {
      set net [[[ord::get_db_block] findBTerm $pin] getNet]
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { dict set drivers [[$term getInst] getName] [$net getName] }
    }
  }
  if {$pins != [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    utl::error FLW 973 "read $pins violating pins from the check report, the timer counts [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
  }
  return $drivers
}

proc stronger_master {master} {
  if {[$master isBlock]} { return "" }
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> function drive]} { return "" }
  set choice ""
  set strongest 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*)_([0-9]+)$} [$other getName] -> other_function other_drive]} continue
      if {$other_function ne $function || $other_drive <= $drive} continue
      if {$other_drive >= 8 && ($choice eq "" || $other_drive < $choice_drive)} {
        set choice $other
        set choice_drive $other_drive
      }
      if {$other_drive > $strongest} {
        set strongest $other_drive
        set strongest_master $other
      }
    }
  }
  if {$choice ne ""} { return $choice }
  if {$strongest > 0} { return $strongest_master }
  return ""
}

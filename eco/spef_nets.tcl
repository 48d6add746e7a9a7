# Nets over the transition target in sign-off's SPEF, for eco/eco.tcl.
#
# A net is known by its driver pin ("instance/pin", or the port's name) and
# by the pins that it has in the base. Its slew is the largest slew_max of
# those pins, or, once the repair has buffered it, of every pin on the nets
# that those pins are on now.

proc pin_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "pin $name not found in the timing graph" }
  return [get_property $pin slew_max]
}

proc net_pin_names {net} {
  set names [lmap pin [$net getITerms] { $pin getName / }]
  foreach port [$net getBTerms] { lappend names [$port getName] }
  return $names
}

# The nets that the given pins are on now.
proc nets_of_pins {names} {
  global block
  set nets {}
  foreach name $names {
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name mterm]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "instance $inst_name of pin $name is gone" }
      set net [[$inst findITerm $mterm] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

proc worst_slew {nets} {
  set worst 0
  foreach net $nets {
    foreach name [net_pin_names $net] { set worst [expr {max($worst, [pin_slew $name])}] }
  }
  return $worst
}

# With sign-off's SPEF read: driver pin -> {SPEF slew, pin names} of every
# signal net that the ECO may change whose slew is over the target.
proc spef_nets_over {target} {
  global block
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set names [net_pin_names $net]
    if {[llength $names] < 2} continue
    set drivers {}
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { lappend drivers [$pin getName /] } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { lappend drivers [$port getName] } }
    if {[llength $drivers] != 1} { error "net [$net getName] has [llength $drivers] drivers" }
    set slew [worst_slew [list $net]]
    if {$slew > $target} { dict set over [lindex $drivers 0] [list $slew $names] }
  }
  return $over
}

# With the global-route estimate: driver pin -> slew margin in % of the
# limit, for the nets that the estimate reads lighter than the SPEF. The
# margin makes the repair's target the given one scaled by estimate / SPEF.
proc spef_margins {spef_nets target limit} {
  set margins {}
  dict for {driver entry} $spef_nets {
    lassign $entry spef names
    set estimate [worst_slew [nets_of_pins $names]]
    if {$estimate >= $spef} continue
    dict set margins $driver [expr {100.0 * (1 - $target * $estimate / $spef / $limit)}]
  }
  return $margins
}

proc spef_margin_range {margins} {
  if {![dict size $margins]} { return "none" }
  set values [dict values $margins]
  return [format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Nets whose slew as sign-off would read it, the present estimate times the
# base's SPEF / estimate ratio, is over the limit, each as "driver (slew >
# bound ns)". Before the repair the ratio gives back the SPEF's slew.
proc spef_nets_left {spef_nets margins target limit} {
  set left {}
  dict for {driver margin} $margins {
    set scaled [expr {$limit * (1 - $margin / 100.0)}]
    set bound [expr {$limit * $scaled / $target}]
    set slew [worst_slew [nets_of_pins [lindex [dict get $spef_nets $driver] 1]]]
    if {$slew > $bound} { lappend left [format "%s (%.3f > %.3f ns)" $driver $slew $bound] }
  }
  return $left
}

# Repairs each net from its driver pin at its own margin. A held driver is
# dont_touch meanwhile, so that the net is buffered instead. Returns the
# number of nets and of drivers that changed cell.
proc repair_spef_nets {margins} {
  global block held
  set nets 0
  set resized 0
  foreach id {34 35 36 37 38 39 55 56 57} { suppress_message RSZ $id }
  dict for {driver margin} $margins {
    set inst NULL
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name mterm]} {
      set inst [$block findInst $inst_name]
      set net [[$inst findITerm $mterm] getNet]
    } else {
      set net [[$block findBTerm $driver] getNet]
    }
    if {$net eq "NULL"} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { error "net [$net getName] of $driver not found in the timing graph" }
    if {$inst ne "NULL"} {
      set master [[$inst getMaster] getName]
      if {[info exists held([$inst getName])]} { $inst setDoNotTouch 1 }
    }
    rsz::repair_net_cmd $sta_net 0 $margin 20
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
      if {[[$inst getMaster] getName] ne $master} { incr resized }
    }
    incr nets
  }
  foreach id {34 35 36 37 38 39 55 56 57} { unsuppress_message RSZ $id }
  return [list $nets $resized]
}

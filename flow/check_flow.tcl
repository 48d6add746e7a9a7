# CI checks on a placed database in one mode: constraints, macros, supplies.
# CHECK_DB names the database, CHECK_SDC the mode's SDC. Exits 1 on any
# failure, and on anything it can't read.

set failures 0
proc failure {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

# Hold the mode's own case analysis, not the flow's free test pins.
unset -nocomplain ::env(SHIMONI_FLOW_SDC)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_db $::env(CHECK_DB)
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)

# constraints: every name matches something
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$status} {
  failure "$sdc can't be read: $message"
}
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
foreach line $sdc_warnings {
  failure "$sdc: $line"
}
puts "sdc: [llength $sdc_warnings] warnings while reading $sdc"

# constraints: nothing unconstrained, unclocked or looped
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set section ""
set constant_clock_pins 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unclocked register/latch pins*" $section]} {
      failure "check_setup: $section"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {[string match "*unclocked register/latch pins*" $section]} {
    # A clock pin held constant (the SRAMs' tied-off port 1) needs no clock.
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant_clock_pins
      continue
    }
    failure "check_setup: unclocked register pin $name"
  } else {
    puts "      $name"
  }
}
puts "check_setup: $constant_clock_pins constant clock pins need no clock"

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  failure "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    failure "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      failure "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies: every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      failure "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
puts "supplies: $supply_pins supply pins on supply nets"

# The grid must reach every macro and tap. Cells that global placement has
# not put on rows yet are taken out of this copy of the design first.
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$status} {
    foreach line [regexp -all -inline -line {^\[WARNING PSM-\d+\].*$} $log] {
      failure "grid $net: $line"
    }
    failure "grid $net: $message"
  }
}
puts "grid: VDD and VSS reach every macro and fixed cell ($removed movable cells left out)"

if {$failures} {
  puts "check_flow: $failures failures in $sdc"
  exit 1
}
puts "check_flow: all checks passed in $sdc"

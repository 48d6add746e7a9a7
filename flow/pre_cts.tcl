# Clock trees of clk and apb_clk, built level by level ahead of the CTS step
source $::env(PROJECT_DIR)/flow/new_cells.tcl

# ORFS sources this file inside a procedure
global block core micron row_height site_width clock_buffer clock_inverter clock_driver \
  tree_levels driver_fanout driver_span
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clock_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set clock_driver [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

# Children per buffer and the largest side of their box (um), leaves first.
# A section's driver takes at most six children within 1,600 um. With four,
# the unwrap section's six branches took a level of halves, 0.33 ns at ss
# for a 0.37 pF net, and that section set the tree's depth (run R7).
set tree_levels {leaf 16 70 region 8 220 branch 4 600 half 4 1400}
set driver_fanout 6
set driver_span 1600

proc clock_cell {inst} {
  return [regexp {sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)} \
    [[$inst getMaster] getName]]
}

proc place_cell {inst x y} {
  global core row_height site_width
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# register clock pins and SRAM clock pins on a net, as {term x y}
proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {([[$inst getMaster] isBlock] && $pin eq "clk0") || ($pin eq "CLK" && ![clock_cell $inst])} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
  }
  return $sinks
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc span {items} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# Halve along the longer side, at the median or at the middle, until each
# group is small enough
proc split_items {items count span {at median}} {
  global micron
  if {[llength $items] < 2 || ([llength $items] <= $count && [span $items] <= $span * $micron)} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  if {$at eq "middle"} {
    set values [lmap item $items {lindex $item $axis}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    set half [lsearch -integer -sorted -bisect $values $middle]
    set half [expr {min(max($half + 1, 1), [llength $items] - 1)}]
  }
  return [concat [split_items [lrange $items 0 $half-1] $count $span $at] \
    [split_items [lrange $items $half end] $count $span $at]]
}

# A buffer on net that takes over the loads; returns its input as an item.
# Heavy nets get a clkinv_8 into a clkinv_16 in place of the clkbuf_16,
# which at ss drives 0.66 ns/pF against 1.03 ns/pF and starts 40 ps earlier.
proc buffer_loads {name net loads x y {strength plain}} {
  global block clock_buffer clock_inverter clock_driver site_width
  set new_net [odb::dbNet_create $block $name]
  $new_net setSigType CLOCK
  foreach load $loads {
    set term [lindex $load 0]
    $term disconnect
    $term connect $new_net
  }
  if {$strength eq "plain"} {
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    [$buffer findITerm X] connect $new_net
    set input [$buffer findITerm A]
  } else {
    set driver [odb::dbInst_create $block $clock_driver $name]
    set inverter [odb::dbInst_create $block $clock_inverter ${name}_inverter]
    set inverted [odb::dbNet_create $block ${name}_inverted]
    $inverted setSigType CLOCK
    [$driver findITerm Y] connect $new_net
    [$driver findITerm A] connect $inverted
    [$inverter findITerm Y] connect $inverted
    set input [$inverter findITerm A]
    place_cell $inverter [expr {$x - [[$inverter getMaster] getWidth] - $site_width}] $y
    set buffer $driver
  }
  $input connect $net
  place_cell $buffer $x $y
  return [list $input $x $y]
}

proc buffer_groups {name net groups {strength plain}} {
  set items {}
  foreach group $groups {
    lappend items [buffer_loads ${name}_[llength $items] $net $group {*}[centre $group] $strength]
  }
  return $items
}

# Leaves, then as many levels as the driver needs; returns {items levels}
proc build_section {name net sinks} {
  global tree_levels driver_fanout driver_span micron
  set flops {}
  set macros {}
  foreach sink $sinks {
    if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
      lappend macros [list $sink]
    } else {
      lappend flops $sink
    }
  }
  # an SRAM clock pin is a leaf of its own
  set items [buffer_groups ${name}_macro $net $macros]
  set levels 1
  foreach {level count span} $tree_levels {
    if {$level eq "leaf"} {
      lappend items {*}[buffer_groups ${name}_leaf $net [split_items $flops $count $span]]
      continue
    }
    if {[llength $items] <= $driver_fanout && [span $items] <= $driver_span * $micron} {
      break
    }
    set strength [expr {$level eq "region" ? "plain" : "strong"}]
    set items [buffer_groups ${name}_$level $net [split_items $items $count $span] $strength]
    incr levels
  }
  return [list $items $levels]
}

# entry buffers
# A strong pair at each clock pin. The SDC drives every input with buf_2,
# which alone took 1.3 to 1.7 ns at ss to charge the wire from the pin to
# the tree. The port keeps its net, because the netlist names that net after
# the port, and the loads move to a new net behind the pair.
foreach clock {clk apb_clk} {
  set port [$block findBTerm $clock]
  set loads [lmap term [[$port getNet] getITerms] {list $term 0 0}]
  set box [$port getBBox]
  buffer_loads ${clock}_entry [$port getNet] $loads \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + 2 * $row_height}] strong
  set entry($clock) [$block findNet ${clock}_entry]
}

# sections behind the clock gates
# Each gate stands at the centre of its tree's top level, with a strong pair
# beside it as its driver. Its enable flop is loaded one cycle ahead, so the
# enable path has a whole period wherever the gate stands.
set roots {}
foreach term [$entry(clk) getITerms] {
  if {[$term isOutputSignal]} {
    continue
  }
  set gate [$term getInst]
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set name clk_[string map {u_gate_ ""} [lindex [split [$gate getName] /] 0]]
  set sinks [clock_sinks $net]
  lassign [build_section $name $net $sinks] items levels
  lassign [centre $items] x y
  place_cell $gate $x $y
  buffer_loads ${name}_driver $net $items [expr {$x + [[$gate getMaster] getWidth] + 10 * $site_width}] $y strong
  lappend roots [list $term $x $y $name]
  utl::info FLW 950 "[$gate getName]: [llength $sinks] sinks below $levels levels"
}
if {![llength $roots]} {
  utl::error FLW 954 "no section clock gate on the clk entry net"
}

# ungated registers
# Each group within 700 um takes a clkbuf_16 in place of the gate and a
# strong pair as its driver.
set ungated [clock_sinks $entry(clk)]
if {![llength $ungated]} {
  set ungated_groups {}
} else {
  set ungated_groups [split_items $ungated [llength $ungated] 700 middle]
}
foreach group $ungated_groups {
  set name clk_common_[llength $roots]
  lassign [build_section $name $entry(clk) $group] items levels
  lassign [centre $items] x y
  set driver [buffer_loads ${name}_driver $entry(clk) $items $x $y strong]
  lappend roots [list {*}[buffer_loads ${name}_gate $entry(clk) [list $driver] \
    [expr {$x - 10 * $site_width}] $y] $name]
  utl::info FLW 951 "$name: [llength $group] ungated sinks below $levels levels"
}

# latest sink of each section at ss, with placement parasitics
proc section_latest {} {
  global block
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pins [all_registers -clock clk -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk0]
    }
  }
  set latest {}
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[regexp {^(clk_\w+?)_(leaf|macro)_\d+/} [get_full_name $driver] -> section]} {
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $latest $section] || $arrival > [dict get $latest $section]} {
        dict set latest $section $arrival
      }
    }
  }
  return $latest
}

# earliest and latest leaf output below a tree cell, at ss as last estimated
proc leaf_window {inst} {
  set name [$inst getName]
  if {[regexp {_(leaf|macro)_\d+$} $name]} {
    set arrival [get_property [get_pins $name/X] arrival_max_rise]
    return [list $arrival $arrival]
  }
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
  set window {1e9 0}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal] && [clock_cell [$term getInst]]} {
      lassign [leaf_window [$term getInst]] early late
      set window [list [expr {min([lindex $window 0], $early)}] [expr {max([lindex $window 1], $late)}]]
    }
  }
  return $window
}

# clkbuf_16 stages in front of a root, each worth about 0.22 ns at ss
proc delay_root {name item stages} {
  global site_width
  lassign $item term x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set term [lindex [buffer_loads ${name}_delay_$stage [$term getNet] [list [list $term $x $y]] \
      [expr {$x - 20 * $site_width}] $y] 0]
  }
  return [list $term $x $y]
}

# balance inside the sections
# Children of one tree cell differ in load and reach. From the top down, a
# child whose earliest leaf is more than 0.3 ns ahead of its section's latest
# gets as many delay stages as its own latest leaf leaves room for.
set section_late {}
foreach level {driver half branch region} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set padding {}
  foreach parent [$block getInsts] {
    if {![regexp "^(clk_\\w+?)_${level}(_\\d+)?\$" [$parent getName] -> section] || ![clock_cell $parent]} {
      continue
    }
    set output [expr {[$parent findITerm X] ne "NULL" ? [$parent findITerm X] : [$parent findITerm Y]}]
    set children {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] && [clock_cell [$term getInst]]} {
        lappend children [list $term {*}[leaf_window [$term getInst]]]
      }
    }
    if {$level eq "driver"} {
      dict set section_late $section [tcl::mathfunc::max {*}[lmap child $children {lindex $child 2}]]
    }
    set latest [dict get $section_late $section]
    foreach child $children {
      lassign $child term early late
      if {$early < $latest - 0.3} {
        lappend padding [list $term [expr {int(($latest - $late) / 0.22)}]]
      }
    }
  }
  foreach pad $padding {
    lassign $pad term count
    lassign [$term getAvgXY] found x y
    delay_root [regsub {_inverter$} [[$term getInst] getName] ""] [list $term $x $y] $count
  }
}

# trunk
# Every section root gets a strong pair beside the clk entry pair, which then
# drives only these pairs. Each pair drives one wire up the channel to its
# gate, so no gate sees the slew of one long shared net.
set port [$block findBTerm clk]
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set row 2
foreach root $roots {
  set name [lindex $root 3]
  dict set feeds $name [lindex [buffer_loads ${name}_feed $entry(clk) [list $root] $x \
    [expr {[$box yMin] + [incr row] * $row_height}] strong] 0]
}

# The latest section's pair moves onto the clock pin, but only while that
# lowers the latest sink of the whole tree. A second pair on the pin slows
# the port's buf_2 for every section, and in R7 the pair given to arith left
# unwrap 0.3 ns later than arith.
set latest [section_latest]
set private {}
while {[llength $private] < 2} {
  lassign [lsort -stride 2 -index 1 -real -decreasing $latest] first arrival
  if {$first in $private} {
    break
  }
  set feed [dict get $feeds $first]
  $feed disconnect
  $feed connect [$port getNet]
  set trial [section_latest]
  if {[tcl::mathfunc::max {*}[dict values $trial]] >= $arrival} {
    $feed disconnect
    $feed connect $entry(clk)
    break
  }
  lappend private $first
  set latest $trial
}
utl::info FLW 957 [format "sections fed from the clock pin: %s; latest sink %.2f ns at ss" \
  [expr {[llength $private] ? [join $private ", "] : "none"}] [tcl::mathfunc::max {*}[dict values $latest]]]

# balance between the sections
# Each section gets as many delay stages in front of its root as keep its
# latest sink within 0.06 ns after the tree's latest. Rounding down instead
# left the port registers' section 0.2 ns early at global route (4 stages
# for 4.9), and detailed routing took another 0.19 ns off its feed, which
# put the routed skew at 0.601 ns at ss (run R10).
set latest [section_latest]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set stages {}
foreach root $roots {
  set name [lindex $root 3]
  dict set stages $name [expr {int(($target + 0.06 - [dict get $latest $name]) / 0.22)}]
  utl::info FLW 953 [format "%s: latest sink %.2f ns at ss, %d delay stages" \
    $name [dict get $latest $name] [dict get $stages $name]]
}
foreach root $roots {
  delay_root [lindex $root 3] $root [dict get $stages [lindex $root 3]]
}
set latest [section_latest]
dict for {name arrival} $latest {
  utl::info FLW 958 [format "%s: latest sink %.2f ns at ss after balancing" $name $arrival]
}

# apb_clk, as one ungated section. Its driver takes its children within
# 800 um, not 1,600: with three levels the entry inverter drove four branch
# inverters across the die on one 0.47 pF net, and the farthest branch's
# input came to 1.078 ns at ss (run E2, against the production revision's
# 1.0 ns). A fourth level puts a repeater between them.
set driver_span 800
lassign [build_section apb_clk $entry(apb_clk) [clock_sinks $entry(apb_clk)]] items levels
utl::info FLW 952 "apb_clk: $levels levels"
global_connect

# every register and SRAM clock pin on a leaf
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {!(([[$inst getMaster] isBlock] && $pin eq "clk0") || ($pin eq "CLK" && ![clock_cell $inst]))} {
      continue
    }
    set driver ""
    if {[$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
    }
    if {![regexp {_(leaf|macro)_\d+$} $driver]} {
      utl::warn FLW 955 "clock pin [$inst getName]/$pin is driven by '$driver', not by a leaf"
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 956 "$loose clock pins are not on a leaf of the tree"
}

# The CTS step's repair_clock_inverters would clone each inverter of the
# tree for every load, so the inverters are dont_touch until POST_CTS_TCL.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [$clock_inverter getName] [$clock_driver getName]]} {
    $inst setDoNotTouch 1
  }
}

# A tree cell takes a suffix where a net has its name, because a Verilog
# netlist can't hold a cell and a wire of one name.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

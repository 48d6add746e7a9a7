# Scan chains, stitched by location after global placement
source $::env(PROJECT_DIR)/flow/new_cells.tcl

set block [ord::get_db_block]
set chain_count 9
set core_chains 8
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]
}

# the port behind a pin, through buffers, inverters and clock gates
proc source_port {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      set term [$inst findITerm A]
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the register or port that drives a pin, through buffers
proc data_source {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list inst [$inst getName]]
    }
    set term [$inst findITerm A]
  }
  return ""
}

# scan flops by clock
set flops [dict create clk {} apb_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 910 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
  dict set clock_of [$inst getName] $clock
}

# A synchroniser's first stage takes its data from another clock or from a
# pin. A chain must not end on one, or sign-off sees the crossing drive the
# scan output as well as its second stage. A source that is not a scan flop
# (the core reset synchroniser's output flop) gives its clock by its own
# clock pin.
proc first_stage {inst clock_of} {
  lassign [data_source [$inst findITerm D]] kind name
  if {$kind eq "port"} {
    return [expr {![string match scan_* $name]}]
  }
  if {$kind ne "inst"} {
    return 0
  }
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  } else {
    set source [[ord::get_db_block] findInst $name]
    if {$source eq "NULL"} {
      utl::error FLW 914 "data source $name of [$inst getName] not found"
    }
    # a reset synchroniser's first stage takes a tied D
    if {[string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]]} {
      return 1
    }
    set term [$source findITerm CLK]
    if {$term eq "NULL"} {
      return 0
    }
    set clock [source_port $term]
  }
  return [expr {$clock ne [dict get $clock_of [$inst getName]]}]
}

# Order a group of flops as a snake: strips across the group's height,
# taken from the south, west to east and back.
proc snake {group} {
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set strips [expr {max(1, round(sqrt([llength $group] * double($height) / $width)))}]
  set keyed {}
  foreach entry $group {
    lassign $entry inst x y
    set strip [expr {min($strips - 1, int(($y - $bottom) * $strips / double($height)))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $inst $strip $along]
  }
  # lsort is stable, so the strip order keeps the order along each strip
  set sorted [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap entry $sorted {lindex $entry 0}]
}

# clk flops in eight slices of equal count from west to east, apb_clk flops
# in one
set core [lsort -integer -index 1 [dict get $flops clk]]
set total [llength $core]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $core $first $last]]
}
lappend chains [snake [dict get $flops apb_clk]]

# A buffer at each scan port, placed at its pin
proc port_location {bterm block} {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc add_buffer {block master name input output location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets and cells left without loads once the old tie-off of a scan output is
# cut: the output buffer and the tie cell, when nothing else uses them.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next NULL
    if {[is_buffer $inst]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
      return
    }
    if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        set other [$term getNet]
        if {$other ne "NULL" && [$term isOutputSignal] && [llength [$other getITerms]] > 1} {
          return
        }
      }
      foreach term [$inst getITerms] {
        set other [$term getNet]
        if {$other ne "NULL" && ![$other isSpecial]} {
          $term disconnect
          odb::dbNet_destroy $other
        }
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# stitch
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance\tclock"
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  # the last flop that is no first stage moves to the end
  if {[first_stage [lindex $chain end] $clock_of]} {
    for {set at [expr {[llength $chain] - 2}]} {$at >= 0} {incr at -1} {
      if {![first_stage [lindex $chain $at] $clock_of]} break
    }
    if {$at < 0} {
      utl::error FLW 913 "chain $index holds only synchronisers' first stages"
    }
    set last [lindex $chain $at]
    set chain [lreplace $chain $at $at]
    lappend chain $last
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 911 "scan ports of chain $index missing"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  add_buffer $block $port_buffer "scan_in_${index}_buffer" $port_net $net [port_location $scan_in $block]

  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
    puts $order "$index\t$position\t[$inst getName]\t[dict get $clock_of [$inst getName]]"
    incr position
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old
  }
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $port_net
  add_buffer $block $port_buffer "scan_out_${index}_buffer" $net $port_net [port_location $scan_out $block]
  lappend lengths [llength $chain]
}
close $order
global_connect
utl::info FLW 912 "scan chains stitched, lengths $lengths"

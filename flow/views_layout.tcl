# Hand-off netlists and abstract LEF of one routed database

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(VIEW_OUT)

# netlists
# Fill and tap cells have no signal pin and stay out of the plain netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# abstract
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# met5 holds the supply straps alone
# The chip joins the block's supply straps on met5, and a met5 obstruction
# over the whole block would bar it from them. The obstruction is dropped
# when every met5 shape is a supply pin: no signal via reaches met5, no cell
# draws on it, and each supply strap there is one of the pins.
set met5 [[ord::get_db_tech] findLayer met5]
set strays 0

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {$layer eq $met5} {
      incr strays
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $met5} {
      incr strays
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $met5} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      set covered 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr strays
      }
    }
  }
}

if {$strays} {
  puts "views: $strays shapes on met5 besides the supply pins, met5 obstruction kept"
} else {
  set handle [open $out/$top.lef]
  set text [read $handle]
  close $handle
  set obstruction [string first "  OBS\n" $text]
  set head [string range $text 0 [expr {$obstruction - 1}]]
  set tail [string range $text $obstruction end]
  set dropped [regsub {\n *LAYER met5 ;(\n *RECT [^\n]*;)+} $tail {} tail]
  if {$dropped != 1} {
    error "views: no met5 obstruction found in $out/$top.lef"
  }
  set handle [open $out/$top.lef w]
  puts -nonewline $handle $head$tail
  close $handle
  puts "views: met5 holds only the supply pins, met5 obstruction dropped"
}

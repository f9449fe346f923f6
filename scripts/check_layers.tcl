# Fieldfare routing layer facts

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc um {value} {
  global scale
  return [format %.3f [expr {$value / $scale}]]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

# Find the top signal layer
set top_layer [$tech findLayer $::env(CHECK_TOP_LAYER)]
if {$top_layer eq "NULL" || [$top_layer getType] ne "ROUTING"} {
  puts "No routing layer $::env(CHECK_TOP_LAYER) in the technology"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

# Break the design on purpose for the selftest
set planted {}
set break [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
if {$break eq "wire"} {
  # Append a 10 um TopMetal1 path to the first routed signal net, at its first point
  foreach net [$block getNets] {
    if {![is_supply $net] && [$net getWire] ne "NULL"} {
      break
    }
  }
  set wire [$net getWire]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_POINT} {}
  lassign [$decoder getPoint] x y
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  $encoder newPath [$tech findLayer TopMetal1] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + round(10 * $scale)}] $y
  $encoder end
  puts "Planted a TopMetal1 wire on [$net getName]"
  set planted "\{\"kind\": \"wire\", \"name\": [quote [$net getName]]\}"
} elseif {$break eq "port"} {
  # Move the pin of the first signal port 150 um off its pad, towards the core
  foreach bterm [$block getBTerms] {
    if {![is_supply [$bterm getNet]] && [llength [$bterm getBPins]] > 0} {
      break
    }
  }
  set old [lindex [$bterm getBPins] 0]
  set box [lindex [$old getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  set shift [expr {round(150 * $scale)}]
  set gaps [list [expr {[$box xMin] - [$die xMin]}] [list $shift 0] \
    [expr {[$die xMax] - [$box xMax]}] [list -$shift 0] \
    [expr {[$box yMin] - [$die yMin]}] [list 0 $shift] \
    [expr {[$die yMax] - [$box yMax]}] [list 0 -$shift]]
  lassign [lindex [lsort -integer -index 0 -stride 2 $gaps] 1] dx dy
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  $pin setPlacementStatus FIRM
  odb::dbBPin_destroy $old
  puts "Moved the pin of port [$bterm getName] by [um $dx] [um $dy] um"
  set planted "\{\"kind\": \"port\", \"name\": [quote [$bterm getName]]\}"
} elseif {$break eq "special"} {
  # Add a 10 um TopMetal1 special wire at the die's centre to the first
  # signal net that has special wires, which are its bond pad bridge
  foreach net [$block getNets] {
    if {![is_supply $net] && [llength [$net getSWires]] > 0} {
      break
    }
  }
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set swire [odb::dbSWire_create $net ROUTED]
  set width [expr {round(2 * $scale)}]
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x $y [expr {$x + round(10 * $scale)}] [expr {$y + $width}] STRIPE
  puts "Planted a TopMetal1 special wire on [$net getName]"
  set planted "\{\"kind\": \"special\", \"name\": [quote [$net getName]]\}"
} elseif {$break ne ""} {
  puts "Unknown break $break"
  exit 1
}

# Mark the layers above the top signal layer, and every layer that does not route
array set layer_label {}
array set layer_high {}
foreach layer [$tech getLayers] {
  set layer_label($layer) [$layer getName]
  set level [$layer getRoutingLevel]
  set layer_high($layer) [expr {$level == 0 || $level > $top_level}]
}

# Name a via by its cut layer, and mark it high by its metal layers
proc via_facts {via} {
  global layer_label layer_high via_name via_high
  if {![info exists via_name($via)]} {
    set bottom [$via getBottomLayer]
    set via_name($via) $layer_label([$bottom getUpperLayer])
    set via_high($via) [expr {$layer_high([$via getTopLayer]) || $layer_high($bottom)}]
  }
}

proc note {net layer x y} {
  global offenders
  set name [$net getName]
  if {![info exists offenders($name)]} {
    set offenders($name) [list 0 $layer [um $x] [um $y]]
  }
  lset offenders($name) 0 [expr {[lindex $offenders($name) 0] + 1}]
}

# Count the shapes of one routed wire by layer, and note those above the top layer
proc decode {net wire} {
  global decoder wire_shapes layer_label layer_high via_name via_high
  set path $odb::dbWireDecoder_PATH
  set vwire $odb::dbWireDecoder_VWIRE
  set junction $odb::dbWireDecoder_JUNCTION
  set short $odb::dbWireDecoder_SHORT
  set point $odb::dbWireDecoder_POINT
  set point_ext $odb::dbWireDecoder_POINT_EXT
  set block_via $odb::dbWireDecoder_VIA
  set tech_via $odb::dbWireDecoder_TECH_VIA
  set rect $odb::dbWireDecoder_RECT
  set end $odb::dbWireDecoder_END_DECODE
  $decoder begin $wire
  set layer ""
  set started 0
  set x 0
  set y 0
  while {[set op [$decoder next]] != $end} {
    if {$op == $point || $op == $point_ext} {
      lassign [$decoder getPoint] x y
      if {$started} {
        incr wire_shapes($layer_label($layer))
        if {$layer_high($layer)} {
          note $net $layer_label($layer) $x $y
        }
      }
      set started 1
    } elseif {$op == $tech_via || $op == $block_via} {
      set via [expr {$op == $tech_via ? [$decoder getTechVia] : [$decoder getVia]}]
      via_facts $via
      incr wire_shapes($via_name($via))
      if {$via_high($via)} {
        note $net $layer_label([$via getTopLayer]) $x $y
      }
      set layer [$decoder getLayer]
      set started 1
    } elseif {$op == $path || $op == $vwire} {
      set layer [$decoder getLayer]
      set started 0
    } elseif {$op == $junction || $op == $short} {
      set layer [$decoder getLayer]
      set started 1
    } elseif {$op == $rect} {
      incr wire_shapes($layer_label($layer))
      if {$layer_high($layer)} {
        note $net $layer_label($layer) $x $y
      }
    }
  }
}

# Bridge zone of each net with a bond pad: the box around its bond pads and
# the I/O cells whose pad pin it is. The floorplan draws each signal pad's
# bridge from the I/O cell's pad pin to its bond pad as special wires, from
# Metal2 to TopMetal2, as exit metal that the kit's bond pad needs.
array set pads {}
array set zones {}
set pad_count 0
proc widen {name box} {
  global zones
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists zones($name)]} {
    set zones($name) $corners
    return
  }
  lassign $zones($name) x0 y0 x1 y1
  lassign $corners a0 b0 a1 b1
  set zones($name) [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "bondpad_70x70"} {
    incr pad_count
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pads([[$iterm getNet] getName]) $inst
        widen [[$iterm getNet] getName] [$inst getBBox]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [info exists zones([[$iterm getNet] getName])]} {
    widen [[$iterm getNet] getName] [$inst getBBox]
  }
}

proc in_zone {name x0 y0 x1 y1} {
  global zones
  if {![info exists zones($name)]} {
    return 0
  }
  lassign $zones($name) a0 b0 a1 b1
  return [expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}]
}

# Decode every routed wire of the signal nets
array set wire_shapes {}
array set special_shapes {}
array set offenders {}
array set special_offenders {}
array set bridge_nets {}
set bridge_shapes 0
set signal_nets 0
set routed_nets 0
set supply_nets 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[is_supply $net]} {
    incr supply_nets
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    decode $net $wire
  }

  # Check the special wires of the net too
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        via_facts $via
        set layer_name $via_name($via)
        set above $via_high($via)
      } else {
        set layer_name $layer_label([$sbox getTechLayer])
        set above $layer_high([$sbox getTechLayer])
      }
      incr special_shapes($layer_name)
      if {$above} {
        if {[in_zone [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          incr bridge_shapes
          set bridge_nets([$net getName]) 1
        } else {
          lappend special_offenders([$net getName]) [list $layer_name [um [$sbox xMin]] [um [$sbox yMin]]]
        }
      }
    }
  }
}
puts "Decoded $routed_nets routed nets of $signal_nets signal nets"

# Match every port shape above the top signal layer to a bond pad of its net
set ports {}
set port_count 0
set low_port_shapes 0
foreach bterm [$block getBTerms] {
  incr port_count
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {!$layer_high($layer)} {
        incr low_port_shapes
        continue
      }
      set pad ""
      if {[info exists pads($net_name)]} {
        foreach inst $pads($net_name) {
          set outline [$inst getBBox]
          if {[$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin] &&
              [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax]} {
            set pad [$inst getName]
            break
          }
        }
      }
      lappend ports "\{\"port\": [quote [$bterm getName]], \"net\": [quote $net_name],\
        \"supply\": [expr {$net ne "NULL" && [is_supply $net] ? "true" : "false"}], \"layer\": [quote $layer_label($layer)],\
        \"box\": \[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\], \"pad\": [quote $pad]\}"
    }
  }
}
puts "Matched [llength $ports] port shapes against $pad_count bond pads"

# Write the facts
proc counts {name} {
  upvar $name table
  set items {}
  foreach key [lsort [array names table]] {
    lappend items "[quote $key]: $table($key)"
  }
  return "\{[join $items {, }]\}"
}

set wires {}
foreach name [lsort [array names offenders]] {
  lassign $offenders($name) count layer x y
  lappend wires "\{\"net\": [quote $name], \"shapes\": $count, \"layer\": [quote $layer], \"at\": \[$x, $y\]\}"
}
set specials {}
foreach name [lsort [array names special_offenders]] {
  lassign [lindex $special_offenders($name) 0] layer x y
  lappend specials "\{\"net\": [quote $name], \"shapes\": [llength $special_offenders($name)],\
    \"layer\": [quote $layer], \"at\": \[$x, $y\]\}"
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [quote [$layer getName]]
  }
}

set out [open $::env(CHECK_JSON) w]
puts $out "\{\"top_layer\": [quote [$top_layer getName]], \"layers\": \[[join $layers {, }]\],"
puts $out "\"signal_nets\": $signal_nets, \"routed_nets\": $routed_nets, \"supply_nets\": $supply_nets,"
puts $out "\"wire_shapes\": [counts wire_shapes], \"special_shapes\": [counts special_shapes],"
puts $out "\"high_wires\": \[[join $wires {, }]\], \"high_special_wires\": \[[join $specials {, }]\],"
puts $out "\"bridge_shapes\": $bridge_shapes, \"bridge_nets\": [array size bridge_nets],"
puts $out "\"ports\": $port_count, \"low_port_shapes\": $low_port_shapes, \"bond_pads\": $pad_count,"
puts $out "\"high_port_shapes\": \[[join $ports {, }]\], \"planted\": \[$planted\]\}"
close $out

# Fieldfare static IR drop facts

source $::env(CHECK_PARAMETERS)
set_thread_count $thread_count

# Placed box of a master's shape
proc placed {inst shape} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set corners {}
  foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
    switch [$inst getOrient] {
      R0 {lappend corners [expr {$x0 + $x}] [expr {$y0 + $y}]}
      MX {lappend corners [expr {$x0 + $x}] [expr {$y1 - $y}]}
      MY {lappend corners [expr {$x1 - $x}] [expr {$y0 + $y}]}
      R180 {lappend corners [expr {$x1 - $x}] [expr {$y1 - $y}]}
      R90 {lappend corners [expr {$x1 - $y}] [expr {$y0 + $x}]}
      R270 {lappend corners [expr {$x0 + $y}] [expr {$y1 - $x}]}
      MXR90 {lappend corners [expr {$x0 + $y}] [expr {$y0 + $x}]}
      MYR90 {lappend corners [expr {$x1 - $y}] [expr {$y1 - $x}]}
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# The power session reads the typical corner, the parasitics and the
# self-test activity, and writes the power of every instance. The grid
# sessions read no Liberty, so that the solver draws exactly that power:
# with a Liberty read, it adds psm::set_inst_power to the timer's own power.
if {$ir_mode eq "power"} {
  foreach lib $ir_libs {
    read_liberty $lib
  }
  read_db $ir_db
  read_sdc $ir_sdc
  read_spef $ir_spef
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]

  # Name the core rails: the supply nets of the standard cells
  set rails [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set rails [[$iterm getNet] getName] [$iterm getSigType]
      }
    }
  }
  puts "check_ir: core rails [lsort [dict keys $rails]]"

  # Load the self-test activity of every net
  set activity [dict create]
  set file [open $ir_activity]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
  close $file

  # Annotate the drivers of each net. The VCD names nets, which the timer
  # does not match to pins in a flat netlist, so the activity goes on the
  # driving pin and the timer carries it to the loads.
  set driven 0
  set annotated 0
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [get_ports [$bterm getName]]
      }
    }
    if {[llength $pins] + [llength $ports] == 0} {
      continue
    }
    incr driven
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    incr annotated
    lassign [dict get $activity $name] density duty
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
    }
    foreach port $ports {
      if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        sta::set_power_input_port_activity $port $density $duty
      }
    }
  }
  puts "check_ir: annotated $annotated of $driven driven nets"
  if {[llength $missing] > 0} {
    puts "check_ir: no activity for [llength $missing] nets, for example [lrange $missing 0 4]"
  }
  report_power -digits 6

  # Add to each SRAM its clock-edge power as counted from its states in the
  # VCD, less the timer's. The timer takes the pins of a when condition as
  # independent, and the read and write enables of March C- are not.
  set corrections [dict create {*}$ir_sram_corrections]
  foreach sram [dict keys $corrections] {
    if {[$block findInst $sram] eq "NULL"} {
      error "no SRAM $sram in the database"
    }
  }

  # Write the power of every instance. The pads' own current is left out,
  # because their Liberty does not split it between the core and the I/O
  # supplies.
  set table [open $ir_work/power.tsv w]
  set total 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {[dict exists $corrections $name]} {
      set timer $power
      set power [expr {max(0.0, $power + [dict get $corrections $name])}]
      puts [format "check_ir: SRAM %s timer %.6e W, set to %.6e W" $name $timer [expr {$power * $ir_power_scale}]]
    }
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set power 0.0
    }
    set power [expr {$power * $ir_power_scale}]
    if {$power > 0.0} {
      puts $table "$name\t$power"
      set total [expr {$total + $power}]
    }
  }
  close $table
  puts [format "check_ir: instance power %.6e W in %s" $total $ir_work/power.tsv]
  exit
}

# Grid session for one core rail
read_db $ir_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

# Draw the power of each instance from the power session's table
set file [open $ir_work/power.tsv]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name power
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  psm::set_inst_power $inst $scene $power
  incr count
}
close $file
puts "check_ir: power of $count instances set"

# Use the kit's resistances. The flow's set_layer_rc for timing has
# overwritten them in the database.
foreach {layer ohms} $ir_resistances {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $ohms
  }
}

set net [$block findNet $ir_net]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
  error "$ir_net is not a supply net"
}
set rail_layer [$tech findLayer $ir_rail_layer]
set wire [odb::dbSWire_create $net ROUTED]

# Pad ring cells and bond pads
set ring {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type]} {
    lappend ring $inst
  }
}

# Turn the net's pins into plain wires where they lie on its grid, so that
# the solver does not feed the net there. Pins off the grid, the bond pads,
# are dropped.
set grid [dict create]
foreach swire [$net getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia]} {
      dict lappend grid [[$shape getTechLayer] getName] [box_of $shape]
    }
  }
}
set kept 0
set dropped 0
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_grid 0
      set layer [[$box getTechLayer] getName]
      foreach shape [expr {[dict exists $grid $layer] ? [dict get $grid $layer] : {}}] {
        if {[overlaps $shape [box_of $box]]} {
          set on_grid 1
          break
        }
      }
      if {$on_grid} {
        odb::dbSBox_create $wire [$box getTechLayer] {*}[box_of $box] STRIPE
        incr kept
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
}
puts "check_ir: $kept pin shapes of $ir_net kept as wires, $dropped off the grid dropped"

# Model the supply rail that runs through the pad ring, by abutment, from
# each pin shape that spans its cell. The core ring reaches it through the
# straps of -connect_to_pads. The parallel rails on lower metals and the
# rail through the corner cells are not in the abstracts and are left out.
set rail {}
foreach inst $ring {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $rail_layer && [$shape xMin] == 0 && [$shape xMax] == [$master getWidth]} {
          set box [placed $inst $shape]
          odb::dbSBox_create $wire $rail_layer {*}$box STRIPE
          dict lappend rail $inst $box
        }
      }
    }
  }
}
puts "check_ir: pad ring rail of $ir_net in [llength [concat {*}[dict values $rail]]] shapes on $ir_rail_layer"

# Feed the net at its supply pads. A bond pad belongs to the pad cell that
# it touches, or, set apart by the exit gap, to the one that place_bondpad
# named it after. It feeds the net where its pin is on the net, or, left
# unconnected, where its pad cell is the net's supply pad (sg13g2_IOPadVdd
# for VDD).
set sources {}
set pads {}
foreach bond $ring {
  if {![string match COVER* [[$bond getMaster] getType]]} {
    continue
  }
  set touching {}
  foreach pad [dict keys $rail] {
    if {[overlaps [box_of [$pad getBBox]] [box_of [$bond getBBox]]]} {
      lappend touching $pad
    }
  }
  if {[llength $touching] == 0 && [string match IO_BOND_* [$bond getName]]} {
    set named [$block findInst [string range [$bond getName] 8 end]]
    if {$named ne "NULL"} {
      lappend touching $named
    }
  }
  set on_net 0
  set unconnected 1
  foreach iterm [$bond getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set unconnected 0
    }
    if {[$iterm getNet] eq $net} {
      set on_net 1
    }
  }
  if {$unconnected && [llength $touching] == 1} {
    set kind [string map {sg13g2_IOPad ""} [[[lindex $touching 0] getMaster] getName]]
    set on_net [expr {[string toupper $kind] eq $ir_net}]
  }
  if {!$on_net} {
    continue
  }
  if {[llength $touching] != 1 || ![dict exists $rail [lindex $touching 0]]} {
    error "bond pad [$bond getName] of $ir_net belongs to [llength $touching] pad cells with a rail"
  }
  set pad [lindex $touching 0]
  lappend pads [$pad getName]
  lappend sources {*}[dict get $rail $pad]
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net $ir_net]
}
set bpin [odb::dbBPin_create $bterm]
foreach box $sources {
  odb::dbBox_create $bpin $rail_layer {*}$box
}
$bpin setPlacementStatus FIRM
puts "check_ir: $ir_net fed at [llength $pads] supply pads: [join [lsort $pads] {, }]"

# Solve the net
foreach supply [$block getNets] {
  if {[$supply getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$supply getName] -voltage $ir_volts
  } elseif {[$supply getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$supply getName] -voltage 0.0
  }
}
analyze_power_grid -net $ir_net -source_type FULL -voltage_file $ir_work/$ir_net.voltage.csv \
  -error_file $ir_work/$ir_net.error.txt
puts "check_ir: voltages in $ir_work/$ir_net.voltage.csv"

# Draw the drop on the rows
gui::set_heatmap IRDrop Net $ir_net
gui::set_heatmap IRDrop Layer Metal1
gui::set_heatmap IRDrop ShowLegend 1
gui::set_heatmap IRDrop rebuild
save_image -resolution $ir_picture_resolution \
  -display_option [list "Heat Maps/IR Drop" true] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $ir_work/$ir_net.drop.png
puts "check_ir: drop map in $ir_work/$ir_net.drop.png"

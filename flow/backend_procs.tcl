# Fieldfare back-end procedures

# Pad of a port, found by the net on its pad pin
proc pad {port} {
  foreach inst [instances_of sg13g2_IOPad*] {
    set pin [$inst findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] eq $port} {
      return $inst
    }
  }
  error "no pad for $port"
}

# Driving pin of a net
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back through gates, buffers and inverters to its pad, and
# return the port and the number of inversions on the way
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      return [list [[[$inst findITerm pad] getNet] getName] $inversions]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  return [list unknown 0]
}

# STA instances of odb instance names, whose brackets odb keeps escaped
proc sta_cells {names} {
  return [get_cells $names]
}

# Read every timed mode at the slow corner, and with fast set, every mode of
# hold repair at both corners, with parasitics from a SPEF file if given.
# Every mode's constraints are read before the first scene is defined,
# because a scene defined between two read_sdc calls binds to the next mode
# read.
proc read_scenes {fast {spef ""}} {
  if {$spef eq ""} {
    set ::flow_slew_target $::data_slew_target
  }
  if {$fast} {
    foreach lib $::fast_libs {
      read_liberty $lib
    }
    set modes $::hold_modes
  } else {
    set modes $::timed_modes
  }
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set parasitics {}
  if {$spef ne ""} {
    read_spef -name extracted $spef
    set parasitics [list -spef extracted]
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs {*}$parasitics
    if {$fast} {
      define_scene ${mode}_fast -mode $mode -liberty $::fast_libs {*}$parasitics
    }
  }
}

# Worst setup and hold slack and setup TNS of each scene, in ns
proc timing_lines {} {
  set lines {}
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    lappend lines [format "%-14s wns %8.3f tns %10.3f hold %8.3f" $scene $setup $tns $hold]
  }
  return $lines
}

# Clock arrival at every register and SRAM clock pin of a clock, from its
# port, at the slow corner with the late derate. Sinks on the inverted clock
# take the other edge and are left out.
proc clock_arrivals {clock} {
  set origin [get_property [get_pins [[pad $clock] getName]/pad] arrival_max_rise]
  set arrivals {}
  set pins [all_registers -clock $clock -clock_pins]
  if {$clock eq "clk"} {
    foreach inst [instances_of $::sram_master] {
      lappend pins [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]
    }
  }
  foreach pin $pins {
    if {[lindex [clock_source [sta::sta_to_db_pin $pin]] 1] != 0} {
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $origin}]]
  }
  return $arrivals
}

proc clock_lines {} {
  set lines {}
  foreach clock {clk pix_clk jtag_tck} {
    set arrivals [lsort -real -index 1 [clock_arrivals $clock]]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    lappend lines [format "%-9s sinks %6d insertion %6.3f skew %6.3f earliest %s" \
      $clock [llength $arrivals] [lindex $last 1] [expr {[lindex $last 1] - [lindex $first 1]}] [lindex $first 0]]
  }
  return $lines
}

# Write a stage report and show it
proc write_report {name lines} {
  set file [open $::report_dir/$name w]
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts [exec cat $::report_dir/$name]
}

# Cell counts and area of the placed standard cells
proc cell_lines {} {
  set count 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    incr count
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list \
    [format "standard cells %d" $count] \
    [format "cell area um2 %.0f" $area] \
    [format "hold cell area um2 %.0f (%.2f%%)" $hold_area [expr {100.0 * $hold_area / $area}]]]
}

# Parasitics from global routes, for the clock tree and hold repair stages.
# Branches balanced on placement estimates in run b15 came up to 0.6 ns apart
# at global routing, where the trunk and root wires ran much faster than
# their estimate and the delay buffers did not. Each call legalizes the new
# cells and routes the whole design again: incremental routes between
# measurements stopped the tree stage with EST-0104 (inconsistent parasitics
# state) in that run.
proc measure_on_routes {} {
  set_routing_layers -signal [join $::signal_layers -]
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  detailed_placement
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

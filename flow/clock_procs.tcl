# Fieldfare clock tree procedures, which the tree stage and the ECO rounds
# share

# Nets of the clk tree above the clock gates, each with the place and
# arrival of its driver and of every pin on it, where a new load can tap
proc tree_nets {} {
  set found {}
  set nets [list [[[pad clk] findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set taps {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [[$iterm getBBox] ll] x y
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend taps [list [microns $x] [microns $y] $arrival]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    lappend found [list $net $taps]
  }
  return $found
}

# Register clock pins on a net and below it through buffers, and through
# clock gates as well where asked
proc sinks_below {net {through_gates 0}} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$through_gates && $master eq "sg13g2_slgcp_1"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_sdf* $master] || $master eq $::lockup_cell} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets of the planned trunk, region roots and branches, and of the buffers
# that drive single sinks, which no other sink may tap
proc planned_net {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [regexp {^clock_(trunk|root|feed|branch|region_delay|sram|pin)} [[$source getInst] getName]]}]
}

# Move the pins of one sink to the tree net nearby whose arrival at its
# nearest pin, plus the wire from there, comes closest to the wanted arrival,
# where that net has room under the fanout limit. A tap may be early, since
# the last step adds delay buffers, but not late.
proc move_to_tree {iterms wanted tree} {
  lassign [[[lindex $iterms 0] getBBox] ll] x y
  set x [microns $x]
  set y [microns $y]
  set old_net [[lindex $iterms 0] getNet]
  set best $old_net
  set best_error 1e9
  set best_text ""
  foreach item $tree {
    lassign $item net taps
    if {[load_count $net] + [llength $iterms] > $::clock_max_fanout || [planned_net $net]} {
      continue
    }
    foreach tap $taps {
      lassign $tap tap_x tap_y arrival
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $::clock_move_radius} {
        continue
      }
      set late [expr {$arrival + $distance * $::clock_wire_delay - $wanted}]
      set error [expr {abs($late)}]
      if {$late <= $::clock_balance_tolerance && $error < $best_error} {
        set best $net
        set best_error $error
        set best_text [format "%.3f ns at %.0f um" $arrival $distance]
      }
    }
  }
  set name [[[lindex $iterms 0] getInst] getName]
  if {$best eq $old_net} {
    puts [format "  %s stays, wanted %.3f ns" $name $wanted]
    return 0
  }
  puts [format "  %s to %s, wanted %.3f ns, tap %s" $name [$best getName] $wanted $best_text]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $best
  }
  return 1
}

# Median arrival of the registers that hang on the tree without a gate
proc free_median {tree} {
  set arrivals {}
  foreach item $tree {
    foreach iterm [[lindex $item 0] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_sdf* $master] || $master eq $::lockup_cell)} {
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Groups to balance: each gate on clk and each leaf buffer of ungated
# registers with the gap between its registers' mean arrival and the target,
# and each SRAM with the gap between its clock pin and the target less its
# lead. A positive gap is late.
proc clock_groups {target} {
  set groups {}
  foreach gate [instances_of sg13g2_slgcp_1] {
    set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0 || [clock_source [$gate findITerm CLK]] ne {clk 0} \
        || [planned_net [[$gate findITerm CLK] getNet]]} {
      continue
    }
    set pin [get_pins [$gate getName]/CLK]
    lappend groups [list [list [$gate findITerm CLK]] $pin [expr {[mean_arrival $sinks] - $target}] gate]
  }
  foreach item [tree_nets] {
    set net [lindex $item 0]
    set inst [[driver $net] getInst]
    set sinks [sinks_below $net]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [planned_net $net]
        || [llength $sinks] == 0 || [llength $sinks] != [load_count $net]} {
      continue
    }
    lappend groups [list [list [$inst findITerm A]] [get_pins [$inst getName]/A] [expr {[mean_arrival $sinks] - $target}] leaf]
  }
  foreach sram [instances_of $::sram_master] {
    set buffer [[driver [[$sram findITerm A_CLK] getNet]] getInst]
    set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    lappend groups [list [list [$buffer findITerm A]] [get_pins [$buffer getName]/A] \
      [expr {$arrival - $target + $::sram_clock_lead}] sram]
  }
  return $groups
}

# Registers below a region or branch root, through buffers and gates
proc branch_sinks {root} {
  return [sinks_below [[$root findITerm X] getNet] 1]
}

# Latest mean arrival of the registers of any gate below a root
proc latest_gate {root} {
  set latest 0.0
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks] > 0} {
          set latest [expr {max($latest, [mean_arrival $sinks])}]
        }
      }
    }
  }
  return $latest
}

# Switch to placement estimates ahead of the edits that a plan measured on
# global routes calls for. In run b15 and again in run b17, insert_buffer
# stopped with EST-0104 (inconsistent parasitics state) when it followed
# clock pin moves and a measurement on global routes. A stage that times
# extracted wires keeps them.
set clock_edits_on_placement 0
proc start_clock_edits {} {
  if {$::clock_edits_on_placement} {
    estimate_parasitics -placement
  }
}

# Delay each region and branch of clk whose registers lead the others, by
# buffers in series ahead of its root. The channels hold few sinks, so their
# trees are shallower than the centre band's. The gates' tree is set by its
# latest gate, because the last step can delay the others but make none
# earlier. The first pass rounds down, so that no branch overshoots, and the
# later ones take the rest. Each pass measures every branch before it edits
# any, and each pass but a lone one measures on global routes after it.
# Returns the number of buffers.
proc delay_branches {stage {passes 3}} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set target [free_median [tree_nets]]
    set plan {}
    foreach branch [lsort [array names ::clock_roots]] {
      set root [[block] findInst $::clock_roots($branch)]
      if {[string match clock_root_gates* $::clock_roots($branch)]} {
        set gap [expr {[latest_gate $root] - $target}]
      } else {
        set gap [expr {[mean_arrival [branch_sinks $root]] - $target}]
      }
      set count [expr {-$gap / $::clock_delay_step}]
      set count [expr {$pass == 1 ? int(floor($count)) : int(round($count))}]
      set count [expr {$gap < -$::clock_balance_tolerance ? min($::clock_region_delay_limit, $count) : 0}]
      puts [format "Pass %d, %s: registers %+.3f ns from %.3f ns, %d delay buffers" $pass $branch $gap $target $count]
      if {$count > 0} {
        lappend plan [list $branch $root $count]
      }
    }
    if {[llength $plan] == 0} {
      break
    }
    start_clock_edits
    foreach item $plan {
      lassign $item branch root count
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $::clock_roots($branch)/A] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name clock_region_delay_${branch}_${stage}_${pass}_$index \
          -net_name clock_region_delay_net_${branch}_${stage}_${pass}_$index
        incr total
      }
    }
    if {$passes > 1} {
      measure_on_routes
    }
  }
  return $total
}

# Delay the groups that come early, each by buffers in series beside its
# pins, rounded to the nearest buffer. Every group is measured before any is
# edited. Returns the number of buffers.
proc delay_groups {prefix} {
  set target [free_median [tree_nets]]
  set plan {}
  foreach group [clock_groups $target] {
    lassign $group iterms pin gap
    set count [expr {min($::clock_delay_limit, int(round(-$gap / $::clock_delay_step)))}]
    if {$gap < -$::clock_balance_tolerance && $count >= 1} {
      lappend plan [list $iterms $gap $count]
    }
  }
  if {[llength $plan] > 0} {
    start_clock_edits
  }
  set delays 0
  foreach item $plan {
    lassign $item iterms gap count
    lassign [[[lindex $iterms 0] getBBox] ll] x y
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_$delays -net_name ${prefix}_net_$delays
      incr delays
    }
    puts [format "  %s early by %.3f ns, %d delay buffers" [[[lindex $iterms 0] getInst] getName] [expr {-$gap}] $count]
  }
  puts "Inserted $delays clock delay buffers"
  return $delays
}

# Find the roots of the clk regions and branches that the tree stage placed,
# by their names, for a later stage
proc find_clock_roots {} {
  array unset ::clock_roots
  foreach inst [[block] getInsts] {
    if {[regexp {^clock_(root|branch)_} [$inst getName]]} {
      set ::clock_roots([$inst getName]) [$inst getName]
    }
  }
}

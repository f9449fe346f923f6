# Fieldfare clock tree procedures

# The ECO stage reads these from here, and the tree stage keeps its own copy
# in clock_balance.tcl.

# Nets of the clk tree above the clock gates, each with its driver's place
# and output arrival
proc tree_nets {} {
  set found {}
  set nets [list [[[pad clk] findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set source [driver $net]
    set inst [$source getInst]
    lassign [[$source getBBox] ll] x y
    set arrival [get_property [get_pins [$inst getName]/[[$source getMTerm] getName]] arrival_max_rise]
    lappend found [list $net [microns $x] [microns $y] $arrival]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Register clock pins on a net and below it through buffers
proc sinks_below {net} {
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
      if {[string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match sg13g2_sdf* $master] || $master eq $::lockup_cell} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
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

# Move the pins of one net to the tree net nearby whose arrival, plus the
# wire to get there, comes closest to the wanted arrival, where that net has
# room under the fanout limit
proc move_to_tree {iterms wanted tree} {
  lassign [[[lindex $iterms 0] getBBox] ll] x y
  set x [microns $x]
  set y [microns $y]
  set old_net [[lindex $iterms 0] getNet]
  set best $old_net
  set best_error 1e9
  set best_text ""
  foreach item $tree {
    lassign $item net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $::clock_move_radius || [load_count $net] + [llength $iterms] > $::clock_max_fanout} {
      continue
    }
    set error [expr {abs($arrival + $distance * $::clock_wire_delay - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_text [format "%.3f ns at %.0f um" $arrival $distance]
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

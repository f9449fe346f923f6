# Fieldfare clock balancing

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

# Nets of the planned trunk, region roots and branches, which no sink may
# tap, since a load there moves a whole region
proc planned_net {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [regexp {^clock_(trunk|root|feed|branch|region_delay)} [[$source getInst] getName]]}]
}

# Move the pins of one sink to the tree net nearby whose arrival at its
# nearest pin, plus the wire from there, comes closest to the wanted arrival,
# where that net has room under the fanout limit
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
      set error [expr {abs($arrival + $distance * $::clock_wire_delay - $wanted)}]
      if {$error < $best_error} {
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

# Groups to balance: each gate on clk with the gap between its registers'
# mean arrival and the target, and each SRAM with the gap between its clock
# pin and the target less its lead. A positive gap is late.
proc clock_groups {target} {
  set groups {}
  foreach gate [instances_of sg13g2_slgcp_1] {
    set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0 || [clock_source [$gate findITerm CLK]] ne {clk 0} \
        || [planned_net [[$gate findITerm CLK] getNet]]} {
      continue
    }
    set pin [get_pins [$gate getName]/CLK]
    lappend groups [list [list [$gate findITerm CLK]] $pin [expr {[mean_arrival $sinks] - $target}]]
  }
  foreach sram [instances_of $::sram_master] {
    set iterms [list [$sram findITerm A_CLK] [$sram findITerm A_BIST_CLK]]
    set pin [get_pins [$sram getName]/A_CLK]
    lappend groups [list $iterms $pin [expr {[get_property $pin arrival_max_rise] - $target + $::sram_clock_lead}]]
  }
  return $groups
}

# Join each SRAM's A_BIST_CLK to its A_CLK net. The tree builder takes them
# as two sinks and may hang them on different leaves, and in run b12 the
# balancing then moved only A_CLK, which left u_roi0's A_BIST_CLK 0.22 ns
# before every other sink.
foreach sram [instances_of $sram_master] {
  set bist_clock [$sram findITerm A_BIST_CLK]
  set clock_net [[$sram findITerm A_CLK] getNet]
  if {[$bist_clock getNet] ne $clock_net} {
    $bist_clock disconnect
    $bist_clock connect $clock_net
    puts "Joined A_BIST_CLK of [$sram getName] to [$clock_net getName]"
  }
}
estimate_parasitics -placement

# Registers of a region or branch root: those below it through buffers, and
# those of a gate that it drives
proc branch_sinks {root} {
  set net [[$root findITerm X] getNet]
  set pins [sinks_below $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set pins [concat $pins [sinks_below [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $pins
}

# Delay each region and branch of clk whose registers lead the others, by
# buffers in series ahead of its root. The channels hold few sinks, so their
# trees are shallower than the centre band's. The first pass rounds down, so
# that no branch overshoots, and the later ones take the rest.
proc delay_branches {stage} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set target [free_median [tree_nets]]
    foreach branch [lsort [array names ::clock_roots]] {
      set root [[block] findInst $::clock_roots($branch)]
      set gap [expr {[mean_arrival [branch_sinks $root]] - $target}]
      set count [expr {-$gap / $::clock_region_delay_step}]
      set count [expr {$pass == 1 ? int(floor($count)) : int(round($count))}]
      set count [expr {$gap < -$::clock_balance_tolerance ? min($::clock_region_delay_limit, $count) : 0}]
      puts [format "Pass %d, %s: registers %+.3f ns from %.3f ns, %d delay buffers" $pass $branch $gap $target $count]
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $::clock_roots($branch)/A] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name clock_region_delay_${branch}_${stage}_${pass}_$index \
          -net_name clock_region_delay_net_${branch}_${stage}_${pass}_$index
      }
    }
    estimate_parasitics -placement
  }
}
delay_branches 1

# Balance the clk tree. A clock gate's own subtree makes its registers late,
# so each gate whose registers lag the ungated ones moves up the tree by that
# lag. Each SRAM clock pin moves to lead the registers by sram_clock_lead,
# which buys its data inputs hold time. Each round measures again.
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set tree [tree_nets]
  set target [free_median $tree]
  puts [format "Round %d: ungated registers at %.3f ns" $round $target]
  set moved 0
  foreach group [clock_groups $target] {
    lassign $group iterms pin gap
    if {abs($gap) > $clock_balance_tolerance} {
      set wanted [expr {[get_property $pin arrival_max_rise] - $gap}]
      incr moved [move_to_tree $iterms $wanted $tree]
    }
  }
  puts "Round $round: moved $moved clock pins"
  estimate_parasitics -placement
}

# Delay the branches again, since the moves load the tree above them
delay_branches 2

# Delay the groups that no tap could make late enough, by buffers in series
# beside their pins
set target [free_median [tree_nets]]
set delays 0
foreach group [clock_groups $target] {
  lassign $group iterms pin gap
  set count [expr {min($clock_delay_limit, int(round(-$gap / $clock_delay_step)))}]
  if {$gap >= -$clock_balance_tolerance || $count < 1} {
    continue
  }
  lassign [[[lindex $iterms 0] getBBox] ll] x y
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
    incr delays
  }
  puts [format "  %s early by %.3f ns, %d delay buffers" [[[lindex $iterms 0] getInst] getName] [expr {-$gap}] $count]
}
puts "Inserted $delays clock delay buffers"
estimate_parasitics -placement

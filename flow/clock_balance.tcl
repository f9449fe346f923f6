# Fieldfare clock balancing

source flow/clock_procs.tcl
set clock_edits_on_placement 1

# Drive both clock pins of each SRAM from a buffer of its own beside them.
# The tree builder takes the two pins as two sinks and may hang them on
# different leaves: in run b12 the balancing then moved only A_CLK, which
# left u_roi0's A_BIST_CLK 0.22 ns before every other sink. The moves also
# put the pins on upper tree nets, whose long wires gave them up to 0.17 ns
# of slew.
set index 0
foreach sram [instances_of $sram_master] {
  set bist_clock [$sram findITerm A_BIST_CLK]
  set clock_net [[$sram findITerm A_CLK] getNet]
  if {[$bist_clock getNet] ne $clock_net} {
    $bist_clock disconnect
    $bist_clock connect $clock_net
  }
  lassign [[[$sram findITerm A_CLK] getBBox] ll] x y
  insert_buffer -buffer_cell $cts_leaf_buffer \
    -load_pins [list [get_pins [$sram getName]/A_CLK] [get_pins [$sram getName]/A_BIST_CLK]] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_sram_$index -net_name clock_sram_net_$index
  incr index
}

# Give each register whose clock pin slew is over the limit a buffer beside
# it. The tree builder hangs registers that fit no cluster straight on its
# upper nets, up to 470 um from their driver.
measure_on_routes
set index 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin slew_max_rise] > $clock_pin_slew_limit
      && [get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
    lassign [[[sta::sta_to_db_pin $pin] getBBox] ll] x y
    insert_buffer -buffer_cell $cts_leaf_buffer -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name clock_pin_$index -net_name clock_pin_net_$index
    incr index
  }
}
puts "Buffered $index register clock pins over [format %.3f $clock_pin_slew_limit] ns of slew"
measure_on_routes

delay_branches 1

# Move each SRAM clock pin to lead the registers by sram_clock_lead, which
# buys its data inputs hold time. Gates stay on their own tree, where only
# delay buffers adjust them. Each round measures again.
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set tree [tree_nets]
  set target [free_median $tree]
  puts [format "Round %d: ungated registers at %.3f ns" $round $target]
  set moved 0
  foreach group [clock_groups $target] {
    lassign $group iterms pin gap kind
    if {$kind eq "sram" && abs($gap) > $clock_balance_tolerance} {
      set wanted [expr {[get_property $pin arrival_max_rise] - $gap}]
      incr moved [move_to_tree $iterms $wanted $tree]
    }
  }
  puts "Round $round: moved $moved clock pins"
  if {$moved == 0} {
    break
  }
  measure_on_routes
}

# Delay the branches again, since the moves load the tree above them
delay_branches 2

# Delay the groups that are still early, by buffers in series beside their
# pins. Early leaves get them too, since the region trees leave their far
# branches up to 0.2 ns apart.
set delays [delay_groups clock_delay]
if {$delays > 0} {
  measure_on_routes
}

# Count the clock pins still over the slew limit
set over 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin slew_max_rise] > $clock_pin_slew_limit} {
    incr over
  }
}
puts "$over clk clock pins over [format %.3f $clock_pin_slew_limit] ns of slew"

# Fieldfare scan chain stitching

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 3_2_dplace.odb

# Sort the scan flops by clock. Only rising-edge flops of the shift clocks
# join a chain, and the rest hold their own value while the chains shift.
set chained {}
set held {}
set held_count {}
set domain_of {}
foreach flop [instances_of sg13g2_sdf*] {
  lassign [clock_source [$flop findITerm CLK]] port inversions
  if {$port in $shift_clocks && $inversions == 0} {
    lassign [$flop getLocation] x y
    lappend chained [list $flop [microns $x] [microns $y]]
    dict set domain_of $flop $port
  } else {
    lappend held $flop
    dict incr held_count "$port [expr {$inversions ? "falling" : "rising"}]"
  }
}
dict for {kind count} $held_count {
  puts "Held off the chains: $count flops on $kind"
}

# Order a group of flops in rows of snake_row microns, away from the pad side
# or towards it, each row in the opposite direction to the last
proc snake {flops outward pads_south} {
  set rows {}
  foreach item $flops {
    lassign $item flop x y
    set row [expr {int(floor($y / $::snake_row))}]
    dict lappend rows $row $item
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$pads_south != $outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east_bound 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$east_bound} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east_bound [expr {!$east_bound}]
  }
  return $order
}

# Order the flops of one chain: out from the pad side along the west half of
# its band and back along the east half, one clock after the other so that a
# chain changes clock at most once
proc chain_order {flops pads_south} {
  set order {}
  foreach clock $::shift_clocks {
    set group {}
    foreach item $flops {
      if {[dict get $::domain_of [lindex $item 0]] eq $clock} {
        lappend group $item
      }
    }
    if {[llength $group] == 0} {
      continue
    }
    set group [lsort -real -index 1 $group]
    set half [expr {[llength $group] / 2}]
    lappend order {*}[snake [lrange $group 0 [expr {$half - 1}]] 1 $pads_south]
    lappend order {*}[snake [lrange $group $half end] 0 $pads_south]
  }
  return $order
}

# Split the flops into a south and a north half, and each half into bands of
# equal count from west to east. Chains 0 to 3 start and end on the south
# side, chains 4 to 7 on the north side, in their pads' order from the west.
set chained [lsort -real -index 2 $chained]
set total [llength $chained]
set per_side [expr {$chain_count / 2}]
set chains {}
set start 0
for {set side 0} {$side < 2} {incr side} {
  set side_end [expr {$side == 0 ? $total / 2 : $total}]
  set side_flops [lsort -real -index 1 [lrange $chained $start [expr {$side_end - 1}]]]
  set side_count [llength $side_flops]
  for {set band 0} {$band < $per_side} {incr band} {
    set first [expr {$band * $side_count / $per_side}]
    set last [expr {($band + 1) * $side_count / $per_side - 1}]
    lappend chains [chain_order [lrange $side_flops $first $last] [expr {$side == 0}]]
  }
  set start $side_end
}

# Keep the first stage of a synchronizer off every chain end, where it would
# drive the scan output pad
set order_of {}
for {set index 0} {$index < $chain_count} {incr index} {
  set order {}
  foreach item [lindex $chains $index] {
    lappend order [lindex $item 0]
  }
  set last [expr {[llength $order] - 1}]
  set end $last
  while {[string match $synchronizer_first_stage [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end != $last} {
    set flop [lindex $order $end]
    set order [linsert [lreplace $order $end $end] end $flop]
  }
  dict set order_of $index $order
}

# Connect a pin to a new net of its own
proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set test_mode [output_net [pad $test_mode_port] p2c]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockups {}

# Stitch each chain from its scan_in pad through its flops, with a lockup
# latch wherever the clock changes, to an AND gate that holds its scan_out
# pad low outside test mode
for {set index 0} {$index < $chain_count} {incr index} {
  set order [dict get $order_of $index]
  set net [output_net [pad "scan_in\[$index\]"] p2c]
  set previous NULL
  foreach flop $order {
    if {$previous ne "NULL" && [dict get $domain_of $flop] ne [dict get $domain_of $previous]} {
      set name "scan_lockup_$index"
      set latch [odb::dbInst_create [block] $lockup_master $name]
      place_beside $latch $previous
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create [block] $tie_master "${name}_tie"]
      place_beside $tie $previous
      set tie_net [new_net "${name}_reset"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [new_net "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend lockups "$name [dict get $domain_of $previous] to [dict get $domain_of $flop]"
    }
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$flop getName] is stitched already"
    }
    $scan_input connect $net
    set net [output_net $flop Q]
    set previous $flop
  }

  set out_pin [[pad "scan_out\[$index\]"] findITerm c2p]
  set old_net [$out_pin getNet]
  if {$old_net ne "NULL"} {
    $out_pin disconnect
    if {[llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create [block] $gate_master "scan_out_gate_$index"]
  place_beside $gate $previous
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  $out_pin connect [new_net "scan_out_core_$index"]
  [$gate findITerm X] connect [$out_pin getNet]
}

# Flops off the chains take their own output as scan input
foreach flop $held {
  [$flop findITerm SCD] connect [output_net $flop Q]
}

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement -verbose
global_connect

# Record each chain in order, for the checks and the test description
set chain_file [open $report_dir/scan_chains.txt w]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set order [dict get $order_of $index]
  lappend lengths [llength $order]
  set wire 0.0
  set previous NULL
  foreach flop $order {
    if {$previous ne "NULL"} {
      lassign [$flop getLocation] x y
      lassign [$previous getLocation] px py
      set wire [expr {$wire + [microns [expr {abs($x - $px) + abs($y - $py)}]]}]
    }
    set previous $flop
  }
  puts $chain_file "chain $index length [llength $order] wire_um [format %.0f $wire]"
  foreach flop $order {
    puts $chain_file "  [$flop getName] [dict get $domain_of $flop]"
  }
}
close $chain_file

# Summarize
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set report [open $report_dir/scan_stitch.txt w]
puts $report "chains               $chain_count"
puts $report "chain lengths        $lengths"
puts $report "longest over shortest [format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]%"
puts $report "flops held off       [llength $held]"
puts $report "lockup latches       [llength $lockups]"
foreach lockup $lockups {
  puts $report "  $lockup"
}
close $report
puts [exec cat $report_dir/scan_stitch.txt]

save_checkpoint 4_1_scan.odb

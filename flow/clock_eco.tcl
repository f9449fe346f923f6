# Fieldfare clock skew ECO

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 5_2_route.odb

# Balance the routed clk tree on its extracted wires. The placement estimates
# that the tree stage balanced against read the leaves up to 0.4 ns away
# from their routed arrival, so the last moves are made here.
set eco_window 0.22
set eco_radius 400.0
set eco_sram_radius 150.0
set eco_wire_delay 0.0004
set eco_max_fanout 8
set eco_delay_buffer sg13g2_buf_2
set eco_delay_step 0.12
set eco_delay_limit 3

set clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $out_dir/5_2_route.spef
set before [concat [timing_lines] [clock_lines]]
set origin [get_property [get_pins [[pad clk] getName]/pad] arrival_max_rise]

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] - $::origin}]
}

proc is_register {master} {
  return [string match sg13g2_sdf* $master]
}

# Mean arrival of the registers below a net, through buffers
proc mean_below {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_register $master]} {
        set sum [expr {$sum + [arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$count > 0 ? $sum / $count : ""}]
}

# Walk the clk tree from the pad. Every net of the ungated tree is a tap
# with its driver's place, output arrival and fanout. Each leaf buffer that
# drives ungated registers is a group, and so are the clock gates and the
# SRAM clock pins.
set taps {}
set groups {}
set free_arrivals {}
set nets [list [[[pad clk] findITerm p2c] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set source [driver $net]
  lassign [[$source getBBox] ll] x y
  set loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set mean [mean_below [[$inst findITerm GCLK] getNet]]
      if {$mean ne ""} {
        lappend groups [list gate [list $iterm] $mean [arrival $iterm] 0.0]
      }
    } elseif {$master eq $sram_master} {
      if {[[$iterm getMTerm] getName] eq "A_CLK"} {
        set pins {}
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            lappend pins $other
          }
        }
        lappend groups [list sram $pins [arrival $iterm] [arrival $iterm] $sram_clock_lead]
      }
    } elseif {[is_register $master]} {
      lappend registers [arrival $iterm]
    }
  }
  lappend free_arrivals {*}$registers
  lappend taps [list $net [microns $x] [microns $y] [arrival $source] $loads]
  set master [[[$source getInst] getMaster] getName]
  if {[llength $registers] > 0 && [string match sg13g2_buf_* $master]} {
    set sum 0.0
    foreach value $registers {
      set sum [expr {$sum + $value}]
    }
    set input [[$source getInst] findITerm A]
    lappend groups [list leaf [list $input] [expr {$sum / [llength $registers]}] [arrival $input] 0.0]
  }
}
set free_arrivals [lsort -real $free_arrivals]
set target [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
puts [format "Ungated registers from %.3f to %.3f ns, median %.3f ns, %d groups" \
  [lindex $free_arrivals 0] [lindex $free_arrivals end] $target [llength $groups]]

# Move each group whose mean lies outside the window around the median to
# the tap nearby that brings it closest, where the tap has fanout to spare.
# An SRAM clock pin looks only close by, because the wire to a distant tap
# made one 0.1 ns later than its estimate in the trial of run b04.
# The global router follows every change from here on.
global_route -start_incremental
set fanout {}
foreach tap $taps {
  dict set fanout [lindex $tap 0] [lindex $tap 4]
}
set moved 0
set early {}
set touched {}
foreach group $groups {
  lassign $group kind iterms mean input lead
  set wanted [expr {$target - $lead}]
  set gap [expr {$mean - $wanted}]
  if {abs($gap) <= $eco_window} {
    continue
  }
  lassign [[[lindex $iterms 0] getBBox] ll] x y
  set x [microns $x]
  set y [microns $y]
  set old_net [[lindex $iterms 0] getNet]
  set best NULL
  set best_error [expr {abs($gap)}]
  foreach tap $taps {
    lassign $tap net tap_x tap_y tap_arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set radius [expr {$kind eq "sram" ? $eco_sram_radius : $eco_radius}]
    if {$net eq $old_net || $distance > $radius || [dict get $fanout $net] >= $eco_max_fanout} {
      continue
    }
    set new_mean [expr {$mean - $input + $tap_arrival + $distance * $eco_wire_delay}]
    set error [expr {abs($new_mean - $wanted)}]
    if {$error < $best_error - 0.05 && ($kind ne "sram" || $new_mean <= $wanted + $eco_window)} {
      set best $net
      set best_error $error
      set best_mean $new_mean
    }
  }
  set name [[[lindex $iterms 0] getInst] getName]
  if {$best eq "NULL"} {
    if {$gap < 0} {
      lappend early [list $iterms [expr {-$gap}]]
    }
    puts [format "  %s %s %+.3f ns from %.3f, no better tap" $kind $name $gap $wanted]
    continue
  }
  puts [format "  %s %s %+.3f ns from %.3f, to %s for %.3f" $kind $name $gap $wanted [$best getName] $best_mean]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $best
  }
  dict incr fanout $best
  dict incr fanout $old_net -1
  lappend touched $old_net $best
  incr moved
}
puts "Moved $moved clock groups"

# Delay the early groups that no tap could make late enough, by buffers in
# series beside their pins
set delays 0
foreach item $early {
  lassign $item iterms gap
  set count [expr {min($eco_delay_limit, int(round($gap / $eco_delay_step)))}]
  if {$count < 1} {
    continue
  }
  lassign [[[lindex $iterms 0] getBBox] ll] x y
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name clock_eco_delay_$delays -net_name clock_eco_net_$delays
    incr delays
  }
  lappend touched [[lindex $iterms 0] getNet]
}
puts "Inserted $delays clock delay buffers"

# Route the changed nets again
detailed_placement
foreach inst [[block] getInsts] {
  if {[string match clock_eco_delay_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/clock_eco_drc.rpt -verbose 1
check_placement -verbose

write_report clock_eco.txt [concat \
  {"before, extracted"} $before \
  [list "clock groups moved $moved" "clock delay buffers $delays"]]

save_checkpoint 5_3_clock.odb

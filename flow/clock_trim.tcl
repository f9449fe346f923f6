# Fieldfare clock trim, second step: carry out the plan that
# flow/clock_trim_plan.tcl wrote, repair setup and hold on the extracted
# wires of every mode and corner, and route the changes

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/clock_trim_settings.tcl
set trim_in $::env(TRIM_IN)
set trim_out $::env(TRIM_OUT)
open_checkpoint $trim_in.odb
source flow/route_procs.tcl
source $out_dir/${trim_in}_trim_plan.tcl

# The ECO rounds' margins and slew target, for the same repair
set trim_setup_margin 0.05
set trim_hold_margin 0.05
set trim_data_slew 1.5

set clock_tree_built 1
source flow/extract_procs.tcl
read_corner_scenes $trim_in 1 1
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach mode [concat $hold_modes free] {
  set_mode $mode
  set_max_transition $trim_data_slew [current_design]
}
set before [timing_lines]
set start [cell_places]
global_route -start_incremental
set touched {}

# Take out each planned delay buffer: its loads go to its input net
foreach name $trim_removals {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "delay buffer $name of the plan not found"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
  puts "Removed $name, [llength $loads] loads to [$input getName]"
}

# The plan's cells and pins, found by their database names
proc plan_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock driver $name of the plan not found"
  }
  return $inst
}

# The timer's pins of a plan's sinks, each with its place in microns
proc plan_sinks {sinks} {
  set found {}
  foreach sink $sinks {
    lassign $sink sink_inst sink_pin
    set inst [[block] findInst $sink_inst]
    if {$inst eq "NULL" || [$inst findITerm $sink_pin] eq "NULL"} {
      error "clock sink $sink_inst/$sink_pin of the plan not found"
    }
    lassign [[[$inst findITerm $sink_pin] getBBox] ll] x y
    lappend found [list [get_pins $sink_inst/$sink_pin] [microns $x] [microns $y]]
  }
  return $found
}

# Put the planned delay buffers in series ahead of each group's driver, or
# ahead of the group's sinks alone where the plan lists them, beside the
# first of them
set inserted 0
foreach item $trim_insertions {
  lassign $item name count sinks
  set inst [plan_inst $name]
  if {[llength $sinks] > 0} {
    set loads {}
    foreach sink [plan_sinks $sinks] {
      lappend loads [lindex $sink 0]
    }
    lassign [[[block] findInst [lindex $sinks 0 0]] getLocation] x y
  } else {
    set pin_name [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set loads [get_pins $name/$pin_name]
    lassign [$inst getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads \
      -location [list [microns $x] [microns $y]] \
      -buffer_name trim_${trim_out}_delay_$inserted -net_name trim_${trim_out}_delay_net_$inserted
    incr inserted
  }
  puts "Delayed [expr {[llength $sinks] > 0 ? "[llength $sinks] sinks of " : ""}]$name by $count buffers"
}

# Split each planned clock net: a buffer of the driver's size halfway
# between the driver and its slow pins takes those pins
set split 0
foreach item $trim_splits {
  lassign $item name sinks
  set inst [plan_inst $name]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [plan_sinks $sinks] {
    lassign $sink pin x y
    lappend loads $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [[[$inst findITerm X] getBBox] ll] x y
  set x [expr {([microns $x] + $sum_x / [llength $sinks]) / 2}]
  set y [expr {([microns $y] + $sum_y / [llength $sinks]) / 2}]
  insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $loads -location [list $x $y] \
    -buffer_name trim_${trim_out}_split_$split -net_name trim_${trim_out}_split_net_$split
  puts [format "Split %s: %d pins behind a buffer at %.1f %.1f" $name [llength $sinks] $x $y]
  incr split
}

# Repair the setup and hold that the moved clock edges call for
repair_timing -setup -setup_margin $trim_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $trim_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

set drc_report $report_dir/${trim_out}_drc.rpt
lassign [reroute_changes $start $touched $drc_report 0] changed rerouted rounds
check_antennas -report_file $report_dir/${trim_out}_antennas.txt
set markers [router_markers $drc_report]
write_report $trim_out.txt [concat \
  {"before, extracted"} $before \
  [list [format "clk before the trim, slow corner, functional mode: sinks from %.3f to %.3f ns" {*}$trim_before] \
    [format "trim top %.3f ns, target skew %.3f ns" $trim_top $trim_skew_target] \
    "delay buffers removed [llength $trim_removals]" "delay buffers inserted $inserted" \
    "groups short of the target [llength $trim_short]" "clock nets split $split" \
    "cells changed $changed" "nets routed again $rerouted" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint $trim_out.odb

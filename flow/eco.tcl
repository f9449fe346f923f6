# Fieldfare timing ECO

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 5_2_route.odb
source flow/clock_procs.tcl

# Repair slew, capacitance, setup and hold on the extracted wires of the
# routed design. Detailed routing gave long nets up to 1.7 times the wire
# capacitance of their global routes in run b07, which left drivers under
# their loads that no earlier stage saw.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 0.05

set eco_gate_window 0.15
set eco_gate_radius 450.0

set clock_tree_built 1
read_scenes 1 $out_dir/5_2_route.spef
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [timing_lines]

# Note each cell's master and place
set start {}
foreach inst [[block] getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Bring forward the clock gates whose registers come late. A gate whose
# latest register lies more than the window past the median of all clk
# registers moves to the clk tree net nearby that comes closest to the
# arrival it needs. In run b07 one gate of the row buffers took its clock
# 0.35 ns after its twin and set the skew with its 448 registers, and the
# nets that could serve it lay 320 to 440 um away.
global_route -start_incremental
set touched {}
set origin [get_property [get_pins [[pad clk] getName]/pad] arrival_max_rise]
set arrivals {}
foreach item [clock_arrivals clk] {
  lappend arrivals [lindex $item 1]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set tree [tree_nets]
set clock_move_radius $eco_gate_radius
set gates_moved 0
foreach gate [instances_of sg13g2_slgcp_1] {
  set clock_pin [$gate findITerm CLK]
  if {[clock_source $clock_pin] ne {clk 0}} {
    continue
  }
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set latest 0.0
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $origin)}]
  }
  set late [expr {$latest - $median - $eco_gate_window}]
  if {$late <= 0} {
    continue
  }
  set old_net [$clock_pin getNet]
  set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $late}]
  if {[move_to_tree [list $clock_pin] $wanted $tree]} {
    dict set touched [$old_net getName] $old_net
    dict set touched [[$clock_pin getNet] getName] [$clock_pin getNet]
    incr gates_moved
  }
}
puts "Moved $gates_moved clock gates"

# Repair with the global router following every change
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Route again every net on a cell that is new, resized or moved
set changed 0
foreach inst [[block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Changed $changed cells, routing [dict size $touched] nets again"
global_connect
global_route -end_incremental
set route_args [list -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the new wires show
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/eco_antennas.txt

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set file [open $report_dir/eco_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
write_report eco.txt [concat \
  {"before, extracted"} $before \
  [list "clock gates moved $gates_moved" "cells changed $changed" "nets routed again [dict size $touched]" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint 5_4_eco.odb

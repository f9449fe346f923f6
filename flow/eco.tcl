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
set eco_setup_margin 0.05
set eco_hold_margin 0.05

set eco_sram_slew 0.50
set eco_sram_buffer sg13g2_buf_4

# Clock gate moves. In run b08 the ECO moved eight gates by up to 441 um,
# and the sign-off then found 18 clock pins over the 150 ps slew limit at
# the typical corner, the worst 483 ps, where the tree estimate of run b09
# has no clock pin over 200 ps at the slow corner. The moves brought the
# skew to 0.885 ns, still over the 0.6 ns target, so they are off until a
# move also buffers its long wire.
set eco_move_gates 0
set eco_gate_window 0.15
set eco_gate_radius 450.0

set clock_tree_built 1
source flow/extract_procs.tcl
read_corner_scenes 5_2_route 1 1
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
foreach gate [expr {$eco_move_gates ? [instances_of sg13g2_slgcp_1] : {}}] {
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

# An SRAM input that a gate of one size drives, such as an o21ai_1 at an
# address pin, keeps a slew over the macro's 0.6 ns limit, since
# repair_design finds no larger cell and no wire long enough to buffer. On
# the placed database of run b09, 30 address, data and self-test enable
# pins stood at 0.54 to 0.79 ns. Put a buffer at the driver for each one.
set sram_buffers 0
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {[get_property $pin is_clock] || $slew eq "" || $slew < $eco_sram_slew} {
      continue
    }
    set source [driver [$iterm getNet]]
    lassign [[$source getBBox] ll] x y
    insert_buffer -buffer_cell $eco_sram_buffer -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name eco_sram_buf_$sram_buffers -net_name eco_sram_net_$sram_buffers
    incr sram_buffers
  }
}
puts "Buffered $sram_buffers SRAM inputs"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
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
  [list "clock gates moved $gates_moved" "SRAM inputs buffered $sram_buffers" "cells changed $changed" "nets routed again [dict size $touched]" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint 5_4_eco.odb

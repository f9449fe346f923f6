# Fieldfare timing ECO

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl

# The ECO runs in rounds, each on the extracted wires of the last. The
# resizer gives a net that it creates or changes no wire (EST-0027, "no
# estimated parasitics"), since the session times the extracted SPEFs: in
# run b09 the one round read +0.056 ns of setup in its own session and
# -0.559 ns once routed and extracted, and left sg13g2_buf_1 cells driving
# up to 1.2 mm of wire. The second round sees those wires and resizes or
# buffers their drivers, and its own few changes are small.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_4_eco"}]
# 1 in the last round, which repairs the antennas of every routing stage
if {![info exists ::env(ANTENNA_REPAIR)] || $::env(ANTENNA_REPAIR) ni {0 1}} {
  error "ANTENNA_REPAIR must be 0 or 1"
}
set antenna_repair $::env(ANTENNA_REPAIR)
open_checkpoint $eco_in.odb
source flow/clock_procs.tcl
source flow/route_procs.tcl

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

# Slew target of the ECO's repair, under the Liberty's 2.51 ns. In run b09
# the template read path missed by 0.559 ns after the ECO with no net over
# its limit: its last net carried 2.15 ns of slew into the register, which
# cost 1.887 ns of delay and a setup time of 0.738 ns. On the final database
# of b09, 766 pins stood over 1.5 ns, 1,859 over 1.2 and 3,313 over 1.0 at
# the slow corner; 1.5 ns keeps the ECO to the worst of them. It holds in
# the ECO's session only, not in the constraints.
set eco_data_slew 1.5

# Clock pin slew at the slow corner above which a tree net is split. The
# sign-off's limit is 150 ps at the typical corner, where run b09's worst pin
# read 484 ps against 622 ps at the slow corner. The split is off: in run
# b10 it split 45 tree nets in the first round and 33 in the second, which
# gave the far loads a stage more and their new nets no wire in the session
# that repaired hold and setup. The final clk skew rose from 0.958 to
# 1.337 ns and the insertion to 3.876 ns, setup fell from -0.559 to
# -1.404 ns (capture mode) and hold to -0.063 ns at the fast corner.
set eco_clock_split 0
set eco_clock_slew 0.18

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
read_corner_scenes $eco_in 1 1
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach mode [concat $hold_modes free] {
  set_mode $mode
  set_max_transition $eco_data_slew [current_design]
}
set before [timing_lines]

# Note each cell's master and place
set start [cell_places]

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

# Trim the clk tree on the extracted wires, with the tree stage's steps:
# delay buffers ahead of each region or branch root whose registers come
# early, then beside each gate, leaf buffer or SRAM clock buffer that still
# does. The first rounds down and the second to the nearest buffer, and
# both only add delay; the next round measures again. In run b15 the
# regions moved by 0.11 to 0.70 ns from placement estimates to global
# routes, and in run b12 the skew grew by 0.18 ns from global routes to the
# extracted wires, so the tree stage's balance does not carry through. The
# clock trim stage ahead of the rounds now does this on the routed design,
# aiming at the range of the arrivals where this step aims at their median
# (run b20), so the step is off.
set eco_clock_trim 0
set region_delays 0
set group_delays 0
if {$eco_clock_trim} {
  find_clock_roots
  set region_delays [delay_branches $eco_out 1]
  set group_delays [delay_groups eco_${eco_out}_clock_delay]
}

# Split the clock tree nets whose far loads see a slow edge. In run b09 the
# sign-off found 18 clock pins over 150 ps of slew at the typical corner,
# the worst 484 ps, on tree nets that the tree builder ran up to 500 um
# from a buf_16 below the template SRAM strip to loads between the SRAMs,
# where its placement estimate had no clock pin over 0.2 ns. A buffer of the
# driver's size, halfway between the driver and the slow loads, takes those
# loads and halves the wire that each stage drives.
set clock_buffers 0
foreach net [expr {$eco_clock_split ? [[block] getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set master [[$source getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set slow {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_slew} {
      lappend slow $pin
      lassign [[$iterm getBBox] ll] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
    }
  }
  if {[llength $slow] == 0} {
    continue
  }
  lassign [[$source getBBox] ll] x y
  set x [expr {([microns $x] + $sum_x / [llength $slow]) / 2}]
  set y [expr {([microns $y] + $sum_y / [llength $slow]) / 2}]
  puts [format "  %s: %d loads over %.3f ns, buffer at %.1f %.1f" [$net getName] [llength $slow] $eco_clock_slew $x $y]
  insert_buffer -buffer_cell [$master getName] -load_pins $slow -location [list $x $y] \
    -buffer_name eco_${eco_out}_clock_buf_$clock_buffers -net_name eco_${eco_out}_clock_net_$clock_buffers
  incr clock_buffers
}
puts "Split $clock_buffers clock nets"

# Repair with the global router following every change
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# An SRAM input that a gate of one size drives, such as an o21ai_1 at an
# address pin, keeps a slew over the macro's 0.6 ns limit, since
# repair_design finds no larger cell and no wire long enough to buffer. On
# the placed database of run b09, 30 address, data and self-test enable
# pins stood at 0.54 to 0.79 ns. Put a buffer at the driver for each one,
# or beside the pin where the driver is a buffer already, whose wire is then
# what the slew is made of.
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
    set place $source
    if {[string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      set place $iterm
    }
    lassign [[$place getBBox] ll] x y
    insert_buffer -buffer_cell $eco_sram_buffer -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name eco_${eco_out}_sram_buf_$sram_buffers -net_name eco_${eco_out}_sram_net_$sram_buffers
    incr sram_buffers
  }
}
puts "Buffered $sram_buffers SRAM inputs"
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Route again every net on a cell that is new, resized or moved
set drc_report $report_dir/${eco_out}_drc.rpt
lassign [reroute_changes $start $touched $drc_report $antenna_repair] changed rerouted rounds
check_antennas -report_file $report_dir/${eco_out}_antennas.txt
set markers [router_markers $drc_report]
write_report $eco_out.txt [concat \
  {"before, extracted"} $before \
  [list "clock gates moved $gates_moved" "clock nets split $clock_buffers" \
    "clock delay buffers at region roots $region_delays" "clock delay buffers at groups $group_delays" "SRAM inputs buffered $sram_buffers" "cells changed $changed" "nets routed again $rerouted" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint $eco_out.odb

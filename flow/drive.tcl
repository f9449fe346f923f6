# Fieldfare drive repair, with a last setup and hold repair

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/route_procs.tcl
set drive_in $::env(DRIVE_IN)
open_checkpoint $drive_in.odb

# Time every mode at every corner on the last ECO round's extracted wires
set clock_tree_built 1
source flow/extract_procs.tcl
read_corner_scenes $drive_in 1 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [timing_lines]

# List the pins over their slew or load limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
puts $violations
set pins {}
foreach line [split $violations "\n"] {
  if {[string match "*(VIOLATED)" $line]} {
    lappend pins [lindex $line 0]
  }
}

# Note each cell's master and place
set start [cell_places]

# Put a strong buffer at the driver of each such net, which then drives the
# routed wire. Each ECO round buffers a long net in a session that has no
# wire for the nets it creates (EST-0027), and in runs b13 and b14 the last
# round left an sg13g2_buf_1 on 1 mm of wire (376 and 372 fF against 300),
# and a nand2_2 whose only load lay 858 um away (2.56 ns of slew against
# 2.51). A buf_8 drives either wire well inside its limits.
set drive_buffer sg13g2_buf_8
global_route -start_incremental
set touched {}
set drivers {}

# Find every net first: once a net is buffered, its other listed pins hang
# on the buffer's new net, which must not be buffered again
set nets {}
foreach name $pins {
  # The report gives the timer's names, in which the database escapes the
  # brackets of bus and array indices
  set iterm [[block] findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name not found"
  }
  set net [$iterm getNet]
  if {[driver $net] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set source [driver $net]
  dict set drivers [$net getName] $source
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  lassign [[$source getBBox] ll] x y
  set number [dict size $drivers]
  insert_buffer -buffer_cell $drive_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name drive_buf_$number -net_name drive_net_$number
  dict set touched [$net getName] $net
  puts "  [$net getName]: [llength $loads] loads behind drive_buf_$number"
}
puts "Buffered [dict size $drivers] drivers"

# Repair setup and hold once more, with the ECO rounds' margins, on the
# extracted wires of the stage before. The clock trim moves clock edges by
# a delay buffer each and repairs in a session that has no wire for the nets
# it creates: on run b19's second ECO round, the trim's trial left setup at
# -0.053 ns (func, slow corner) on the template threshold registers, where
# the round before had ended at -0.119 ns on another path.
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Route again every net on a cell that is new or moved
set drc_report $report_dir/5_8_drive_drc.rpt
lassign [reroute_changes $start $touched $drc_report] changed rerouted rounds
set markers [router_markers $drc_report]
write_report 5_8_drive.txt [concat \
  {"before, extracted"} $before \
  [list "pins over their slew or load limit [llength $pins]" "drivers buffered [dict size $drivers]" \
    "cells changed $changed" "nets routed again $rerouted" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint 5_8_drive.odb

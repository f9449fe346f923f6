# Fieldfare drive repair

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
set drive_in $::env(DRIVE_IN)
open_checkpoint $drive_in.odb

# Time every mode at every corner on the last ECO round's extracted wires
set clock_tree_built 1
source flow/extract_procs.tcl
read_corner_scenes $drive_in 1 1
source $platform_dir/setRC.tcl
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
set start {}
foreach inst [[block] getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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
foreach name $pins {
  set iterm [[block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name not found"
  }
  set net [$iterm getNet]
  set source [driver $net]
  if {$source eq "NULL" || [dict exists $drivers [$net getName]]} {
    continue
  }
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
detailed_placement
check_placement -verbose

# Route again every net on a cell that is new or moved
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
set route_args [list -output_drc $report_dir/5_8_drive_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the new wires show
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr rounds
}

set markers 0
if {[file exists $report_dir/5_8_drive_drc.rpt]} {
  set file [open $report_dir/5_8_drive_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
write_report 5_8_drive.txt [concat \
  {"before, extracted"} $before \
  [list "pins over their slew or load limit [llength $pins]" "drivers buffered [dict size $drivers]" \
    "cells changed $changed" "nets routed again [dict size $touched]" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint 5_8_drive.odb

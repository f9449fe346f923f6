# Fieldfare SRAM output drive

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl

# repair_design leaves a net that a macro drives as it is, since it can
# neither resize the macro nor, here, buffer its output. In run b25 the
# second ECO round rerouted u_tmpl4's A_DOUT[15], whose register had been
# placed 200 um from the pin, to 70.6 fF against the pin's 64 fF, and a
# third round left it so. Buffer each SRAM output whose net exceeds the
# limit less the ECO's 10% margin, at the pin, on the last round's
# extracted wires.
set sram_in $::env(SRAM_IN)
set sram_out $::env(SRAM_OUT)
set sram_output_limit 64e-15
set sram_output_margin 0.10
set sram_output_buffer sg13g2_buf_4

set clock_tree_built 1
open_checkpoint $sram_in.odb
source flow/clock_procs.tcl
source flow/route_procs.tcl
read_sdc constraints/func.sdc
read_spef $::out_dir/$sram_in.spef
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Note each cell's master and place
set start [cell_places]
global_route -start_incremental

# Find the outputs over the limit and buffer all their loads at the pin
set scene [sta::cmd_scene]
set over {}
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins [$sram getName]/[[$iterm getMTerm] getName]]]
    set load [$net capacitance $scene max]
    if {$load > $sram_output_limit * (1.0 - $sram_output_margin)} {
      lappend over [list $iterm $load]
    }
  }
}
set buffers 0
foreach item $over {
  lassign $item iterm load
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  lassign [[$iterm getBBox] ll] x y
  puts [format "  %s/%s: %.1f fF, %d loads" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$load * 1e15}] [llength $loads]]
  insert_buffer -buffer_cell $sram_output_buffer -load_pins $loads \
    -location [list [microns $x] [microns $y]] \
    -buffer_name sram_output_buf_$buffers -net_name sram_output_net_$buffers
  incr buffers
}
puts "Buffered $buffers SRAM outputs"
detailed_placement
check_placement -verbose

# Route the changed nets again, and repair antennas
set drc_report $report_dir/${sram_out}_drc.rpt
lassign [reroute_changes $start {} $drc_report 1] changed rerouted rounds
check_antennas -report_file $report_dir/${sram_out}_antennas.txt
set markers [router_markers $drc_report]
write_report $sram_out.txt [concat \
  [list "SRAM outputs buffered $buffers" "cells changed $changed" "nets routed again $rerouted" \
    "router markers $markers" "antenna rounds $rounds" "antenna violations [check_antennas]"] \
  [cell_lines]]

save_checkpoint $sram_out.odb

# Fieldfare global routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_4_spares.odb

# This stage repairs setup in the functional mode, which alone lets the
# resizer tell the clock nets from data. Routing repairs hold in every mode.
set clock_tree_built 1
set flow_slew_target $data_slew_target
read_sdc constraints/func.sdc
set_wire_estimates
set_dont_use $dont_use_cells

# The SRAM abstract has no antenna values, so check_antennas cannot see the
# gates behind its inputs, nor the wires that only its outputs drive. Put a
# diode beside each SRAM input and beside each gate that an SRAM output
# drives, ahead of routing and repair, which then count it as a load.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {iterm} {
  set diode [odb::dbInst_create [block] $::diode_master "sram_diode_$::diodes"]
  lassign [[$iterm getBBox] ll] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr ::diodes
}
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set source [driver $net]
      if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
        continue
      }
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$sram getMaster]} {
          add_diode $load
        }
      }
    }
  }
}
puts "Added $diodes diodes at the SRAM pins"
detailed_placement
check_placement -verbose
global_connect

# Route Metal2 to Metal5, with the lower layers held back for pin access
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total.*/\s*(\d+)\s*$} $route_log -> overflow
estimate_parasitics -global_routing
set routed [timing_lines]

# Repair slew, capacitance and fanout on the routed lengths, then setup, and
# route the changed nets again after each. The margins cover the detours of
# detailed routing: in run b07 long nets came out of it with up to 1.7 times
# the wire capacitance that the global routes gave.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_report global_route.txt [concat \
  [list "overflow $overflow" "diodes at the SRAM pins $diodes"] \
  {"after global routing"} $routed \
  {"after repair"} [timing_lines] [clock_lines] [cell_lines]]

save_checkpoint 5_1_grt.odb

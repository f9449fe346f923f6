# Fieldfare detailed routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb has no global routes"
}

# Time every mode at both corners on the global routes
set clock_tree_built 1
read_scenes 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
set before [timing_lines]

# Repair hold in every mode at both corners on the routed lengths
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The SRAM abstract has no antenna values, so check_antennas cannot see the
# gates behind its inputs. Protect each input, and each gate that an SRAM
# output drives, with a diode of its own beside the pin. This comes after the
# last repair, which would count the diodes as fanout.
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
global_route -start_incremental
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
global_connect
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set repaired [timing_lines]

# Route, then repair the antennas that the final wires show and route the
# changed nets again
set route_args [list -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < $antenna_iterations} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/route_antennas.txt

# Count the router's markers left in its last report
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}
write_report route.txt [concat \
  {"before hold repair, global routes"} $before \
  {"after hold repair and diodes, global routes"} $repaired \
  [list "diodes at the SRAM pins $diodes" "router markers $markers" "antenna rounds $rounds" \
    "antenna violations [check_antennas]"] [cell_lines]]

save_checkpoint 5_2_route.odb

# Fieldfare detailed routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/route_procs.tcl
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

# Repair slew and capacitance, then setup in every mode, which the global
# routing stage timed in func alone, and then hold at both corners, on the
# routed lengths
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set repaired [timing_lines]

# Route, then repair the antennas that the final wires show and route the
# changed nets again
set drc_report $report_dir/route_drc.rpt
set rounds [route_with_antennas $drc_report]
check_antennas -report_file $report_dir/route_antennas.txt
set markers [router_markers $drc_report]
write_report route.txt [concat \
  {"before hold repair, global routes"} $before \
  {"after setup and hold repair, global routes"} $repaired \
  [list "router markers $markers" "antenna rounds $rounds" \
    "antenna violations [check_antennas]"] [cell_lines]]

save_checkpoint 5_2_route.odb

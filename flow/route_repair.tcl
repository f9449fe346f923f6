# Fieldfare repair on the global routes, ahead of detailed routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/route_procs.tcl
open_checkpoint 5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb has no global routes"
}

# Take out the tree buffers that drive nothing, ahead of timing
set dead_buffer_nets [dict size [remove_dead_buffers]]

# Time every mode at both corners on the global routes
set clock_tree_built 1
read_scenes 1
set_wire_estimates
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
detailed_placement
check_placement -verbose
global_connect

# Route the repaired placement again in full. In run b17 the incremental
# route that followed these repairs left two clock tree buffers' output pins
# without a guide, and the router stopped on them (DRT-0222).
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_repair.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total.*/\s*(\d+)\s*$} $route_log -> overflow

# Repair antennas on the global routes
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
require_guides
estimate_parasitics -global_routing
write_report route_repair.txt [concat \
  {"before repair, global routes"} $before \
  [list "nets that lost a dead buffer $dead_buffer_nets" "overflow after the repairs $overflow"] \
  {"after setup, hold and antenna repair, global routes"} [timing_lines] \
  [cell_lines]]

save_checkpoint 5_1_repair.odb

# Fieldfare detailed routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/route_procs.tcl
open_checkpoint 5_1_repair.odb
if {![grt::have_routes]} {
  error "5_1_repair.odb has no global routes"
}
require_guides
set_wire_estimates
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route; the antennas that the wires show are repaired by the last ECO
# round (route_with_antennas)
set drc_report $report_dir/route_drc.rpt
set rounds [route_with_antennas $drc_report 0]
check_antennas -report_file $report_dir/route_antennas.txt
set markers [router_markers $drc_report]
write_report route.txt [concat \
  [list "router markers $markers" "antenna rounds $rounds" \
    "antenna violations [check_antennas]"] [cell_lines]]

save_checkpoint 5_2_route.odb

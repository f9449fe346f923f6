# Fieldfare global routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_4_spares.odb

# This stage repairs setup in the functional mode, which alone lets the
# resizer tell the clock nets from data. Routing repairs hold in every mode.
set clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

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
# route the changed nets again after each
repair_design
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
  [list "overflow $overflow"] \
  {"after global routing"} $routed \
  {"after repair"} [timing_lines] [clock_lines] [cell_lines]]

save_checkpoint 5_1_grt.odb

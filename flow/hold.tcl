# Fieldfare hold repair

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_2_cts.odb

# Time every mode at both corners with the built tree
set clock_tree_built 1
read_scenes 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Time on global routes, on which the tree stage balanced the clock
measure_on_routes
set before [timing_lines]

# Repair hold with a margin for the routed parasitics, without breaking
# setup. Shift mode is in, so that the chains and lockup latches get their
# hold cells where they cross tree branches.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize the new cells and join them to the supplies
detailed_placement
check_placement -verbose
global_connect

measure_on_routes
write_report hold_summary.txt [concat \
  {"before repair"} $before \
  {"after repair"} [timing_lines] [cell_lines]]

save_checkpoint 4_3_hold.odb

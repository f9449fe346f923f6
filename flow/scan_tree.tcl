# Fieldfare scan enable tree

source flow/common.tcl
open_checkpoint 3_1_resize.odb
read_modes shift
set_wire_estimates
set_dont_use $dont_use_cells

# Buffer the scan enable and the clock gates' test enable. Every timed mode
# holds them at a constant, so only shift mode shows their fanout to the
# resizer, and there they reach every scan flop and clock gate.
estimate_parasitics -placement
repair_design

global_connect
save_checkpoint 3_1_scan_tree.odb

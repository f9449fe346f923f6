# Fieldfare repair after global placement

source flow/common.tcl
open_checkpoint 3_1_gplace.odb
read_modes $gplace_modes
set_wire_estimates
set_dont_use $dont_use_cells

# Buffer long wires and repair slew, capacitance and fanout in func alone.
# This runs in a session of its own, because repair_design crashed (signal 11
# in findFlatDbNet) in the session that had just removed the shared ties, and
# with all three modes loaded it buffered the clock nets.
estimate_parasitics -placement
repair_design

# Join the new buffers to the supplies
global_connect

save_checkpoint 3_1_resize.odb

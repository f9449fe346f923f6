# Fieldfare finishing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint $::env(FINISH_IN).odb

# Fill the rows, decap cells first. Without them the die's Activ came to
# 34.98% against the 35% minimum (AFil.g, run b06). A decap cell's Metal1
# can stand too close to the router's pin access beside it (M1.b), so the
# router runs again to clear the wires from the new cells.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set_routing_layers -signal [join $signal_layers -]
global_route -start_incremental
filler_placement [concat $decap_cells $filler_cells]
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $report_dir/finish_drc.rpt -verbose 1

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
save_checkpoint 6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [list {*}$filler_cells] $out_dir/6_final.v

# Extract the routed wires for the final timing report, one SPEF for each
# corner
source flow/extract_procs.tcl
extract_corners 6_final

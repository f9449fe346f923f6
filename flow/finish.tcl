# Fieldfare finishing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 5_3_clock.odb

# Fill the rows with plain filler cells. Decap cells are left out because
# they break M1.b beside some cells.
filler_placement $filler_cells
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist before extraction, which drops
# the router's patches
save_checkpoint 6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [list {*}$filler_cells] $out_dir/6_final.v

# Extract the routed wires for the final timing report, which reads the
# SPEF in a session of its own because the extractor closes the file only
# at exit
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/6_final.spef

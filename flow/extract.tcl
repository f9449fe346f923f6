# Fieldfare parasitic extraction

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint $::env(EXTRACT_DB)

# Extract the routed wires to a SPEF. Timing must read it in a session of its
# own, because the extractor closes the file only at exit.
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/[file rootname $::env(EXTRACT_DB)].spef

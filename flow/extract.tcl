# Fieldfare parasitic extraction

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint $::env(EXTRACT_DB)

source flow/extract_procs.tcl

# Extract the routed wires to one SPEF for each corner
extract_corners [file rootname $::env(EXTRACT_DB)]

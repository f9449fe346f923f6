# Fieldfare final timing report

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 6_final.odb

# Time every mode at the slow, typical and fast corners on the extracted
# wires, each corner's scaled as the sign-off scales it
set clock_tree_built 1
source flow/extract_procs.tcl
read_corner_scenes 6_final 0 1
write_report final.txt [concat [timing_lines] [clock_lines] [cell_lines]]
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $report_dir/final_hold.txt

# Fieldfare final timing report

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 6_final.odb

# Time every mode at both corners on the extracted wires
set clock_tree_built 1
read_scenes 1 $out_dir/6_final.spef
write_report final.txt [concat [timing_lines] [clock_lines] [cell_lines]]
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $report_dir/final_hold.txt

# Fieldfare timing after placement

source flow/common.tcl
open_checkpoint 3_2_dplace.odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_wire_estimates
estimate_parasitics -placement

# Write the worst paths for the RTL owners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin net} -digits 3 > $report_dir/timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report_dir/timing_$mode.txt

# Summarize setup and ideal-clock hold in ns
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set summary [format "%-8s wns %8.3f tns %10.3f hold %8.3f" $mode $wns $tns $hold]
set file [open $report_dir/timing_$mode.sum w]
puts $file $summary
close $file
puts $summary

# Fieldfare detailed placement

source flow/common.tcl
open_checkpoint 3_1_scan_tree.odb
read_modes $timed_modes
set_wire_estimates
set_dont_use $dont_use_cells

estimate_parasitics -placement

# Size and buffer the paths that miss setup in any timed mode, to the margin
# that flow/settings.tcl gives
repair_timing -setup -repair_tns 100 -setup_margin $dplace_setup_margin

# Legalize, then stop on any placement fault
detailed_placement
optimize_mirroring

# Where flow/settings.tcl asks, repair again on the legal positions and
# legalize what moved. Legalization had lengthened the area mapping's
# repaired paths from -0.040 to -0.302 ns on the 78-step core (trial run g1).
if {$dplace_repeat_repair} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -setup_margin $dplace_setup_margin
    detailed_placement
}
check_placement -verbose

# Count the placed cells
set counts {cells 0 buffers 0 ties 0 scan 0}
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$master getName] {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_tie* { dict incr counts ties }
    sg13g2_sdf* { dict incr counts scan }
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [instances_of $sram_master] {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
estimate_parasitics -placement
set report [open $report_dir/placement.txt w]
puts $report "standard cells       [dict get $counts cells]"
puts $report "buffers              [dict get $counts buffers]"
puts $report "tie cells            [dict get $counts ties]"
puts $report "scan flops           [dict get $counts scan]"
puts $report "cell area um2        [format %.0f $cell_area]"
puts $report "utilization          [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $report "worst setup ns       [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "total negative ns    [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
close $report
puts [exec cat $report_dir/placement.txt]

# Join the new buffers to the supplies
global_connect

save_checkpoint 3_2_dplace.odb

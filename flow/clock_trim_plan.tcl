# Fieldfare clock trim, first step: measure clk on the routed design's
# extracted wires and write the plan of delay buffers to remove and to add
#
# The ECO rounds of runs b19 and b20 trimmed each group of clk towards the
# median of the registers that hang on the tree without a gate, in a session
# that held every mode and corner. In run b19 that median read 2.655 ns
# where the project's clock check, timing the functional mode alone at the
# slow corner, read 2.389 ns for the median of all registers, and the
# rounds' delay buffers took two template collar leaves to 2.788 ns, the
# latest sinks of clk, while the earliest stayed at 2.148 ns: 0.640 ns of
# skew against 0.6 ns. This step times clk the way the project's clock
# check does, and aims at the range of the arrivals instead of their
# median: it takes out delay buffers that put a leaf past the latest leaf
# without any, and delays each leaf whose earliest sink comes more than the
# target ahead of the latest.

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/clock_trim_settings.tcl
set trim_in $::env(TRIM_IN)
open_checkpoint $trim_in.odb

set clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $out_dir/$trim_in.spef
report_worst_slack -max -digits 3

proc sta_driver {pin} {
  set net [get_nets -of_objects $pin]
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

proc sta_input {cell} {
  set master [get_property $cell ref_name]
  set name [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "no input $name on [get_full_name $cell]"
}

# Every sink of clk at the slow corner, from the clock pad, as the project's
# clock check times them
set origin [get_property [get_pins [[pad clk] getName]/pad] arrival_max_rise]
set pins [all_registers -clock clk -clock_pins]
foreach inst [instances_of $sram_master] {
  lappend pins [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]
}

# Group the sinks by the cell that drives their clock net: a leaf buffer, a
# clock gate or an SRAM clock buffer
array set group_min {}
array set group_max {}
array set group_sram {}
array set group_count {}
array set group_db {}
set latest 0.0
set earliest 1e9
array set group_pins {}
set seen {}
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set pin_name [get_full_name $pin]
  set db_name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {[dict exists $seen $pin_name] || [lindex [clock_source $iterm] 1] != 0} {
    continue
  }
  dict set seen $pin_name 1
  set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
  set source [sta_driver $pin]
  if {$source eq ""} {
    error "no driver on the clock net of [get_full_name $pin]"
  }
  set cell [get_full_name [get_cells -of_objects $source]]
  set group_db($cell) [[sta::sta_to_db_inst [get_cells -of_objects $source]] getName]
  if {![info exists group_min($cell)]} {
    set group_min($cell) $arrival
    set group_max($cell) $arrival
    set group_sram($cell) 0
    set group_count($cell) 0
    set group_pins($cell) {}
  }
  lappend group_pins($cell) $db_name
  set group_min($cell) [expr {min($group_min($cell), $arrival)}]
  set group_max($cell) [expr {max($group_max($cell), $arrival)}]
  incr group_count($cell)
  if {[string match */A_CLK $pin_name] || [string match */A_BIST_CLK $pin_name]} {
    set group_sram($cell) 1
  }
}
if {[array size group_min] == 0} {
  error "no sink of clk found"
}
puts [format "clk before the trim: %d groups, sinks from %.3f to %.3f ns, skew %.3f ns" \
  [array size group_min] $earliest $latest [expr {$latest - $earliest}]]

# The delay buffers in series ahead of a group's driver, each a buffer that
# an earlier trim inserted, with one load, listed from the driver upwards
# with the delay that each adds from its input to the next one's
proc delay_chain {cell} {
  set chain {}
  set pin [sta_input [get_cells $cell]]
  while {1} {
    set source [sta_driver $pin]
    if {$source eq ""} {
      break
    }
    set buffer [get_cells -of_objects $source]
    set name [get_full_name $buffer]
    set net [get_nets -of_objects $source]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {![regexp $::trim_delay_names $name] || [llength $loads] != 1} {
      break
    }
    set input [sta_input $buffer]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    lappend chain [list [[sta::sta_to_db_inst $buffer] getName] $delay]
    set pin $input
  }
  return $chain
}

# A driver whose net feeds other clock cells besides the group's sinks
# carries more below it than the group shows. Such a group is delayed by a
# buffer that takes its sinks alone, and has no delay buffers of its own to
# take out. The tree builder's dummy loads, cells whose output drives
# nothing, do not count.
proc drives_nothing {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    if {[get_nets -quiet -of_objects $output] ni {"" NULL}} {
      return 0
    }
  }
  return 1
}
array set group_mixed {}
foreach cell [array names group_min] {
  set output [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
  set loads 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [lindex $output 0]] -filter "direction==input"] {
    if {![drives_nothing $pin]} {
      incr loads
    }
  }
  set group_mixed($cell) [expr {$loads != $group_count($cell)}]
  if {$group_mixed($cell)} {
    puts [format "  %s drives %d cells, %d of them sinks of clk" $cell $loads $group_count($cell)]
  }
}

# The latest sink that no removal can bring forward sets the top
set top 0.0
array set chains {}
foreach cell [array names group_min] {
  set chains($cell) [delay_chain $cell]
  if {[llength $chains($cell)] == 0 || $group_mixed($cell)} {
    set top [expr {max($top, $group_max($cell))}]
  }
}

# Take out delay buffers, nearest the driver first, from each group that
# ends past the top, as long as its earliest sink stays inside the target
set removals {}
foreach cell [lsort [array names group_min]] {
  set removed 0.0
  if {$group_mixed($cell)} {
    continue
  }
  foreach item $chains($cell) {
    lassign $item buffer delay
    if {$group_max($cell) - $removed <= $top + $trim_tolerance} {
      break
    }
    if {$group_min($cell) - $removed - $delay < $top - $trim_skew_target} {
      break
    }
    set removed [expr {$removed + $delay}]
    lappend removals $buffer
    puts [format "  remove %s (%.3f ns) ahead of %s, sinks %.3f to %.3f ns" $buffer $delay $cell \
      $group_min($cell) $group_max($cell)]
  }
  set group_min($cell) [expr {$group_min($cell) - $removed}]
  set group_max($cell) [expr {$group_max($cell) - $removed}]
}
foreach cell [array names group_min] {
  set top [expr {max($top, $group_max($cell))}]
}

# Delay each group whose earliest sink comes more than the target ahead of
# the top, by buffers in series ahead of its driver, or ahead of its sinks
# where the driver feeds more, as many as bring it inside and no more than
# keep its latest sink under the top. SRAM clock pins keep a part of their
# planned lead.
set insertions {}
set short {}
foreach cell [lsort [array names group_min]] {
  set floor [expr {$top - $trim_skew_target - ($group_sram($cell) ? $trim_sram_lead : 0.0)}]
  if {$group_min($cell) >= $floor} {
    continue
  }
  set wanted [expr {int(ceil(($floor - $group_min($cell)) / $trim_step))}]
  set room [expr {int(floor(($top - $group_max($cell)) / $trim_step_high))}]
  set count [expr {min($wanted, $room, $clock_delay_limit)}]
  puts [format "  %s: %d sinks from %.3f to %.3f ns, wants %d delay buffers, room for %d" \
    $cell $group_count($cell) $group_min($cell) $group_max($cell) $wanted $room]
  if {$count < $wanted} {
    lappend short $group_db($cell)
  }
  if {$count > 0 && $group_mixed($cell)} {
    lappend insertions [list $group_db($cell) $count $group_pins($cell)]
  } elseif {$count > 0} {
    lappend insertions [list $group_db($cell) $count {}]
  }
}
puts [format "Trim plan: top %.3f ns, target %.3f ns, %d delay buffers to remove, %d groups to delay, %d short" \
  $top $trim_skew_target [llength $removals] [llength $insertions] [llength $short]]

# Clock pins of pix_clk and jtag_tck over the slew limit at the slow corner,
# by the net that drives them. In the trial of the trim on run b19's second
# ECO round, four pix_clk pins of the capture registers stood over the
# sign-off's 150 ps at the typical corner, the worst 407 ps, on a buf_16's
# leaf net 0.27 ns of wire long. Each such net gets a buffer of its
# driver's size halfway between the driver and the slow pins, which takes
# those pins. Pins of clk over the limit are listed and left to the trim
# above, whose arrivals a split would move.
set splits {}
foreach clock {pix_clk jtag_tck clk} {
  array unset slow_pins
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $trim_clock_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set source [driver [$iterm getNet]]
    if {$source eq "NULL"} {
      error "no driver on the clock net of [get_full_name $pin]"
    }
    puts [format "  %s clock pin %s at %.3f ns of slew" $clock [get_full_name $pin] $slew]
    lappend slow_pins([[$source getInst] getName]) [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach name [lsort [array names slow_pins]] {
    if {$clock eq "clk"} {
      lappend short $name
    } else {
      lappend splits [list $name $slow_pins($name)]
    }
  }
}
puts "Clock nets to split: [llength $splits]"

set file [open $out_dir/${trim_in}_trim_plan.tcl w]
puts $file "# Generated by flow/clock_trim_plan.tcl from $trim_in"
puts $file [list set trim_top $top]
puts $file [list set trim_before [list $earliest $latest]]
puts $file [list set trim_removals $removals]
puts $file [list set trim_insertions $insertions]
puts $file [list set trim_short $short]
puts $file [list set trim_splits $splits]
close $file

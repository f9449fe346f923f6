# Fieldfare clock tree

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_1_scan.odb

# The tree builder finds its clocks only in constraints read without a mode,
# so this stage times the functional mode alone, and hold repair takes every
# mode
set flow_slew_target $data_slew_target
read_sdc constraints/func.sdc
set_wire_estimates
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Buffer the stitched chains, whose jumps between groups and to the scan_out
# pads are long, and test_mode, which now reaches the scan_out gates. The
# constraints hold test_mode at 0, which hides its fanout from the resizer,
# so it is freed for this repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement

# Take out the buffers that placement put on the clock nets, so that the tree
# builder sees every sink at once
set clock_buffers {}
foreach port {clk pix_clk jtag_tck} {
  set nets [list [[[pad $port] findITerm p2c] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
        lappend clock_buffers [$inst getName]
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$iterm isInputSignal] && $master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
puts "Removing [llength $clock_buffers] buffers from the clock nets"
# An empty or unmatched list would make remove_buffers take every buffer
if {[llength $clock_buffers] > 0} {
  if {[llength [sta_cells $clock_buffers]] != [llength $clock_buffers]} {
    error "clock buffers not found by name"
  }
  remove_buffers {*}$clock_buffers
}

# Regions of clk: the collars and SRAM clock pins of each template channel,
# and the centre band with everything else. Each region gets a root buffer on
# the west corridor and a tree of its own, so that no tree net crosses a
# template strip to reach a channel. In run b12 the shared tree ran leaf nets
# up to 500 um across the strips, with 462 ps of clock-pin slew after routing.
set core [[block] getCoreArea]
set core_middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set north_edge 1e9
set south_edge -1e9
set macro_west 1e9
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  set macro_west [expr {min($macro_west, [microns [$box xMin]])}]
  if {![string match *u_tmpl* [$sram getName]]} {
    continue
  }
  if {[microns [$box yMin]] > $core_middle} {
    set north_edge [expr {min($north_edge, [microns [$box yMin]])}]
  } else {
    set south_edge [expr {max($south_edge, [microns [$box yMax]])}]
  }
}
set trunk_x [expr {([microns [$core xMin]] + $macro_west - $macro_halo) / 2}]

# Buffer that insert_buffer put ahead of a load pin, whose name may carry a
# suffix
proc inserted_buffer {pin} {
  return [[driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
}

# Region of a sink at a height, in microns
proc clock_region {y} {
  if {$y >= $::north_edge} {
    return north
  } elseif {$y <= $::south_edge} {
    return south
  }
  return centre
}

# Give each clock gate on clk whose registers lie in more than one region a
# copy in each region but the one with most of them, with the same enable,
# test enable and clock, that drives that region's registers. No layer can
# take a clock net straight across a template strip: the SRAMs block
# Metal2 to Metal4, and Metal5 runs east to west, so a net that reaches
# across goes round the strip. In run b17 the 14 registers of u_tmpl's
# serializer gate in the south channel came 0.45 to 0.70 ns after the
# median on global routes, behind a tree net from the centre band.
set clock_net [[[pad clk] findITerm p2c] getNet]
set gate_copies 0
foreach gate [instances_of sg13g2_slgcp_1] {
  set output [[$gate findITerm GCLK] getNet]
  if {[[$gate findITerm CLK] getNet] ne $clock_net || $output eq "NULL"} {
    continue
  }
  array unset gate_loads
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getBBox] ll] x y
      lappend gate_loads([clock_region [microns $y]]) [list $iterm [microns $x] [microns $y]]
    }
  }
  if {[array size gate_loads] < 2} {
    continue
  }
  set counts {}
  foreach region [array names gate_loads] {
    lappend counts [list $region [llength $gate_loads($region)]]
  }
  set keep [lindex [lsort -integer -decreasing -index 1 $counts] 0 0]
  foreach region [lsort [array names gate_loads]] {
    if {$region eq $keep} {
      continue
    }
    set copy [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_$region"]
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] "[$output getName]_$region"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $gate_loads($region) {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $gate_loads($region)]
    $copy setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
    $copy setPlacementStatus PLACED
    puts [format "Gate %s: copy for %d registers in the %s region" [$gate getName] $count $region]
    incr gate_copies
  }
}
puts "Copied $gate_copies clock gates"
detailed_placement

# Sort the sinks of clk into the regions. A clock gate with a large subtree
# becomes a branch of its own instead, because its registers come late by
# the gate and its subtree wherever the region's tree puts it. The other
# gates of the centre band share a tree of their own, because moving them
# onto the registers' tree loaded its branches and made the ungated
# registers up to 0.14 ns later.
array set region_pins {north {} centre {} south {}}
array set region_y {north 0.0 centre 0.0 south 0.0}
set gate_branches {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getBBox] ll] x y
  set y [microns $y]
  set region [clock_region $y]
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" \
      && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $clock_branch_gate_size} {
    lappend gate_branches [list $region $inst $pin]
    continue
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $region eq "centre"} {
    lappend gate_pins $pin
    continue
  }
  lappend region_pins($region) $pin
  set region_y($region) [expr {$region_y($region) + $y}]
}

# Give each region its root buffer at its sinks' mean height
array set trunk_pins {}
foreach region {north centre south} {
  set count [llength $region_pins($region)]
  set y [expr {$region_y($region) / $count}]
  set region_y($region) $y
  insert_buffer -buffer_cell $cts_region_buffer -load_pins $region_pins($region) -location [list $trunk_x $y] \
    -buffer_name clock_root_$region -net_name clock_root_net_$region
  set root [inserted_buffer [lindex $region_pins($region) 0]]
  set clock_roots($region) [$root getName]
  set trunk_pins($region) [list [get_pins [$root getName]/A]]
  puts [format "Region %s: %d sinks, root at %.0f %.0f um" $region $count $trunk_x $y]
}

# Give the gates' tree its root at the centre band's tap
insert_buffer -buffer_cell $cts_region_buffer -load_pins $gate_pins -location [list $trunk_x $region_y(centre)] \
  -buffer_name clock_root_gates -net_name clock_root_net_gates
set root [inserted_buffer [lindex $gate_pins 0]]
set clock_roots(gates) [$root getName]
lappend trunk_pins(centre) [get_pins [$root getName]/A]
puts [format "Gates: %d in the centre band share a tree" [llength $gate_pins]]

# Give each large gate a root at the centre of its registers, where the tree
# builder moves the gate, fed by a driver of its own at its region's tap on
# the trunk
set index 0
foreach branch $gate_branches {
  lassign $branch region gate pin
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getBBox] ll] x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      incr count
    }
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  insert_buffer -buffer_cell $cts_region_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clock_branch_$index -net_name clock_branch_net_$index
  set root [inserted_buffer $pin]
  set root_input [get_pins [$root getName]/A]
  insert_buffer -buffer_cell $cts_root_buffer -load_pins [list $root_input] -location [list $trunk_x $region_y($region)] \
    -buffer_name clock_feed_$index -net_name clock_feed_net_$index
  set clock_roots(branch_$index) [$root getName]
  lappend trunk_pins($region) [get_pins [[inserted_buffer $root_input] getName]/A]
  puts [format "Branch %d: gate %s, root at %.0f %.0f um" $index [get_full_name $pin] $x $y]
  incr index
}

# Feed the region taps from the pad by a trunk up the west corridor, with a
# repeater wherever a stretch is longer than the tree's buffer distance
set taps {}
foreach region {north centre south} {
  lappend taps [list $region_y($region) $trunk_pins($region)]
}
set taps [lsort -real -decreasing -index 0 $taps]
lassign [lindex $taps 0] tap_y pins
set trunk_index 0
foreach tap [lrange $taps 1 end] {
  lassign $tap y tap_pins
  set stretch [expr {$tap_y - $y}]
  set repeaters [expr {int(ceil($stretch / $cts_buffer_distance)) - 1}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set location [list $trunk_x [expr {$tap_y - $stretch * $index / ($repeaters + 1)}]]
    insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location $location \
      -buffer_name clock_trunk_$trunk_index -net_name clock_trunk_net_$trunk_index
    set pins [list [get_pins [[inserted_buffer [lindex $pins 0]] getName]/A]]
    incr trunk_index
  }
  insert_buffer -buffer_cell $cts_root_buffer -load_pins [concat $pins $tap_pins] -location [list $trunk_x $y] \
    -buffer_name clock_trunk_$trunk_index -net_name clock_trunk_net_$trunk_index
  set pins [list [get_pins [[inserted_buffer [lindex $tap_pins 0]] getName]/A]]
  incr trunk_index
  set tap_y $y
}
puts "Trunk of $trunk_index buffers from the clk pad"

# Nets that the tree builder may buffer: the region roots, every clock gate's
# output and the roots of pix_clk and jtag_tck. The trunk stays as placed.
set tree_nets {}
foreach region {north centre south gates} {
  lappend tree_nets [[[[block] findInst $clock_roots($region)] findITerm X] getNet]
}
foreach gate [instances_of sg13g2_slgcp_1] {
  set output [[$gate findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    lappend tree_nets $output
  }
}
foreach port {pix_clk jtag_tck} {
  lappend tree_nets [[[pad $port] findITerm p2c] getNet]
}
set tree_net_names {}
foreach net $tree_nets {
  lappend tree_net_names [$net getName]
}

# Build the trees of clk, pix_clk and jtag_tck
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $tree_net_names] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none
report_cts -out_file $report_dir/cts.txt

# Split each tree net that the builder left over the Liberty's fanout limit
# of 8, which it keeps only at the leaves, into groups of neighbouring loads
# behind buffers of their own
set crowded {}
foreach inst [[block] getInsts] {
  set output [$inst findITerm X]
  if {[string match clkbuf_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getBBox] ll] x y
        lappend loads [list $iterm [microns $x] [microns $y]]
      }
    }
    if {[llength $loads] > $clock_max_fanout} {
      lappend crowded $loads
    }
  }
}
set splits 0
foreach loads $crowded {
  set groups [expr {int(ceil(double([llength $loads]) / $clock_max_fanout))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -real -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lrange $loads $first [expr {$first + $size - 1}]] {
      lassign $item iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell $cts_leaf_buffer -load_pins $pins -location $location \
      -buffer_name clock_split_$splits -net_name clock_split_net_$splits
    incr splits
  }
}
puts "Split [llength $crowded] clock nets over the fanout limit with $splits buffers"

# Legalize the tree buffers, then time with propagated clocks
detailed_placement
set clock_tree_built 1
set flow_slew_target $data_slew_target
read_sdc constraints/func.sdc
estimate_parasitics -placement
set before [concat [timing_lines] [clock_lines]]

# Balance the gated branches and give the SRAMs their lead
source flow/clock_balance.tcl
set balanced [clock_lines]

# Repair setup on the global routes of the last balancing step
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

measure_on_routes
write_report cts_summary.txt [concat \
  {"after the tree"} $before \
  {"after balancing"} $balanced \
  {"after setup repair"} [timing_lines] [clock_lines] [cell_lines]]

save_checkpoint 4_2_cts.odb

# Fieldfare clock tree

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_1_scan.odb

# The tree builder finds its clocks only in constraints read without a mode,
# so this stage times the functional mode alone, and hold repair takes every
# mode
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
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

# Build the trees of clk, pix_clk and jtag_tck
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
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
read_sdc constraints/func.sdc
estimate_parasitics -placement
set before [concat [timing_lines] [clock_lines]]

# Balance the gated branches and give the SRAMs their lead
source flow/clock_balance.tcl
set balanced [clock_lines]

# Repair setup
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_report cts_summary.txt [concat \
  {"after the tree"} $before \
  {"after balancing"} $balanced \
  {"after setup repair"} [timing_lines] [clock_lines] [cell_lines]]

save_checkpoint 4_2_cts.odb

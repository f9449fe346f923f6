# Fieldfare scan flop replacement

source flow/common.tcl

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bondpad_lef
read_lef $sram_lef
read_slow_libs
read_verilog $out_dir/1_synth.v
link_design $design_top

# Remove the buffers that ABC left
set abc_buffers [llength [instances_of sg13g2_buf_*]]
remove_buffers

# Find the scan enable behind its pad
set scan_enable NULL
foreach inst [instances_of sg13g2_IOPadIn] {
  set pad_net [[$inst findITerm pad] getNet]
  if {$pad_net ne "NULL" && [$pad_net getName] eq $scan_enable_port} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq "NULL"} {
  error "no pad drives $scan_enable_port"
}

# Swap every flop for its scan twin under its own name, so that equivalence
# still matches registers by name. SCE joins the scan enable now, and SCD stays
# open until the chains are stitched after placement.
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q drive]} {
    continue
  }
  set twin [[ord::get_db] findMaster sg13g2_sdfrbp${q}_$drive]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
}

# Count cells by kind, and stop on any flop left without its scan twin
set counts {standard 0 scan 0 plain 0 gate 0 macro 0 pad 0}
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macro
    continue
  }
  if {![$master isCore]} {
    dict incr counts pad
    continue
  }
  dict incr counts standard
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $name]} {
    dict incr counts plain
    puts "No scan twin for [$inst getName] ($name)"
  } elseif {[string match sg13g2_sdf* $name]} {
    dict incr counts scan
  } elseif {$name eq "sg13g2_slgcp_1"} {
    dict incr counts gate
  }
}
set report [open $report_dir/scan.txt w]
puts $report "ABC buffers removed  [expr {$abc_buffers - [llength [instances_of sg13g2_buf_*]]}]"
puts $report "standard cells       [dict get $counts standard]"
puts $report "scan flops           [dict get $counts scan]"
puts $report "clock gates          [dict get $counts gate]"
puts $report "cell area um2        [format %.0f $cell_area]"
puts $report "SRAMs                [dict get $counts macro]"
puts $report "pads                 [dict get $counts pad]"
close $report
puts [exec cat $report_dir/scan.txt]
if {[dict get $counts plain] > 0} {
  error "[dict get $counts plain] flops were not replaced"
}

save_checkpoint 2_1_scan.odb

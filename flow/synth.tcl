# Fieldfare synthesis

yosys -import
source flow/settings.tcl

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

# Read kit cells as black boxes, then the RTL
foreach lib $slow_libs {
  read_liberty -lib $lib
}
set define_args {}
foreach define $::env(SYNTH_DEFINES) {
  lappend define_args -D $define
}
# For the unit account (scripts/unit_account.py), SYNTH_UNITS names the plan's
# units, which then keep their own level: each instance is mapped and counted
# alone. The flow's synthesis flattens everything.
set unit_account [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""}]
set hierarchy_args {}
if {$unit_account} {
  lappend hierarchy_args --keep-hierarchy
}
read_slang -D SYNTHESIS {*}$define_args {*}$hierarchy_args --threads $thread_count --top $design_top {*}$::env(SYNTH_FILES)
hierarchy -check -top $design_top

# Map unpacked arrays to flops before synth, one register per element.
# Its memory passes would pack elements into wide words and fold address
# registers into read ports, and the flops would then lose the names that
# equivalence with the RTL matches by.
yosys proc
memory_collect
memory_map
opt_clean

# Keep every pad, supply pads included, and the hand-placed kit cells in the wrappers
setattr -set keep 1 t:sg13g2_IOPad* t:sg13g2_slgcp_1 t:sg13g2_dllrq_1

# The mapping: settings.tcl's, or SYNTH_MAPPING's for a trial
if {[info exists ::env(SYNTH_MAPPING)] && $::env(SYNTH_MAPPING) ne ""} {
  set synth_mapping $::env(SYNTH_MAPPING)
}
if {![dict exists $synth_mappings $synth_mapping]} {
  error "unknown mapping $synth_mapping"
}
set mapping [dict get $synth_mappings $synth_mapping]
set lcu_args {}
switch [dict get $mapping lcu] {
  kogge_stone {lappend lcu_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v}
  brent_kung {}
  default {error "unknown adder form [dict get $mapping lcu]"}
}
puts "Mapping $synth_mapping, delay target $abc_delay_target_ps ps"

# Read with its hierarchy, the design has one module per instance, named
# after its type and its path
if {$unit_account} {
  foreach unit $::env(SYNTH_UNITS) {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
  }
}

# Elaborate, flatten and optimize
synth -top $design_top -flatten -booth -noabc -run :fine {*}$lcu_args

# Keep every register that survived the coarse pass. opt_merge would
# otherwise fold equal registers into one, across lanes too, which undoes
# duplication for fanout and leaves equivalence without a register to match.
setattr -set keep 1 {t:$*ff*}
synth -top $design_top -noabc -run fine:check {*}$lcu_args
chformal -remove
delete {t:$print}

# Name every flop after the register it holds, so that equivalence matches by name
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt -purge

# Map latches and flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

# Map logic with the mapping's ABC script, the delay target written into it
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint
setundef -zero
set abc_script_file $out_dir/abc.script
set abc_script [open $abc_script_file w]
puts $abc_script [string map [list @D@ $abc_delay_target_ps "; " "\n"] [dict get $mapping abc]]
close $abc_script
abc -script $abc_script_file {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Clean up the netlist for the placer
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Report and write
if {$unit_account} {
  tee -q -o $report_dir/unit_stat.json stat -json {*}$liberty_args
} else {
  tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
}

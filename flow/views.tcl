# Fieldfare hand-off views

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
source flow/extract_procs.tcl

# Write one mode's flat constraints, from a session that holds that mode
# alone, since write_sdc writes the first mode read
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_slow_libs
  read_db $out_dir/6_final.odb
  set clock_tree_built 1
  read_sdc constraints/$mode.sdc
  file mkdir $out_dir/views
  write_sdc -no_timestamp $out_dir/views/fieldfare_chip_$mode.sdc
  puts "Wrote $out_dir/views/fieldfare_chip_$mode.sdc"
  exit
}

# Load one corner only. With several corners in one session, a timing model
# can take the slow corner's clock-to-output at the fast corner, which hides
# hold misses on the board.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs typ $typ_libs] $corner]
set spef [dict get [dict create slow 6_final.spef fast 6_final_fast.spef typ 6_final_typ.spef] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $out_dir/6_final.odb

# Read the functional mode at this corner
set clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_spef -name $corner $out_dir/$spef
define_scene func_$corner -mode func -liberty $libs -spef $corner

# Write the chip's timing model
set view_dir $out_dir/views
file mkdir $view_dir
write_timing_model -scene func_$corner -library_name fieldfare_chip_$corner \
  -cell_name fieldfare_chip $view_dir/fieldfare_chip_$corner.lib
puts "Wrote $view_dir/fieldfare_chip_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/fieldfare_chip.lef
  puts "Wrote $view_dir/fieldfare_chip.lef"
}

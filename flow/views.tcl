# Fieldfare hand-off views

source flow/common.tcl
source flow/backend_settings.tcl
source flow/extract_procs.tcl

# Four threads a session, since make writes the views side by side
set_thread_count 4

set view_dir $out_dir/views
file mkdir $view_dir

# Write the netlist with and without supply pins, as the sign-off writes the
# netlist that it reads for gate-level work: without the cells that have no
# signal pin, which are the fillers, decaps, corners and the 20 supply pads.
# The views check holds both to the sign-off's own copies byte for byte.
proc write_netlists {} {
  read_db $::out_dir/6_final.odb
  set physical {}
  foreach master [lsort -unique [lmap inst [[block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  puts "Left out: [lsort $physical]"
  write_verilog -remove_cells $physical $::view_dir/fieldfare_chip.v
  write_verilog -include_pwr_gnd -remove_cells $physical $::view_dir/fieldfare_chip.pg.v
  puts "Wrote $::view_dir/fieldfare_chip.v and fieldfare_chip.pg.v"
}

proc write_abstract {} {
  read_db $::out_dir/6_final.odb
  write_abstract_lef $::view_dir/fieldfare_chip.lef
  puts "Wrote $::view_dir/fieldfare_chip.lef"
}

# Read one mode as the sign-off reads it at its slow corner: the committed
# SDC sourced from the project's root after the tree is built, with every
# real clock propagated. write_sdc then writes what the timer holds, in the
# libraries' units (ns and pF). The sign-off writes its own copy in fF, which
# a reader in library units would take as 1000 times the board load.
proc write_mode_sdc {mode} {
  read_slow_libs
  read_db $::out_dir/6_final.odb
  foreach {name value} [list SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  uplevel #0 [list source [file normalize constraints/$mode.sdc]]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  write_sdc -no_timestamp -digits 6 $::view_dir/fieldfare_chip_$mode.sdc
  puts "Wrote $::view_dir/fieldfare_chip_$mode.sdc"
}

# Load one corner only. With several corners in one session, a timing model
# can take the slow corner's clock-to-output at the fast corner, which hides
# hold misses on the board.
proc write_model {corner} {
  set libs [dict get [dict create slow $::slow_libs fast $::fast_libs typ $::typ_libs] $corner]
  set spef [dict get [dict create slow 6_final.spef fast 6_final_fast.spef typ 6_final_typ.spef] $corner]
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::out_dir/6_final.odb

  # Read the functional mode at this corner without the board's driving
  # cell. write_timing_model adds the delay of a set_driving_cell into every
  # input arc, so a model written with it would count the sg13g2_buf_4 that
  # stands for the board twice at the top: once in the model, once in the
  # integrator's own drive. Its arcs are scalars: without the driving cell
  # each input arc starts from an ideal edge at the pad.
  set ::clock_tree_built 1
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    puts "Left out for the timing model: set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] inputs"
  }
  read_sdc -mode func constraints/func.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  read_spef -name $corner $::out_dir/$spef
  define_scene func_$corner -mode func -liberty $libs -spef $corner

  write_timing_model -scene func_$corner -library_name fieldfare_chip_$corner \
    -cell_name fieldfare_chip $::view_dir/fieldfare_chip_$corner.lib
  puts "Wrote $::view_dir/fieldfare_chip_$corner.lib"
}

switch -- $::env(VIEW) {
  netlist {
    write_netlists
  }
  abstract {
    write_abstract
  }
  sdc {
    write_mode_sdc $::env(VIEW_MODE)
  }
  model {
    write_model $::env(VIEW_CORNER)
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}

# Fieldfare global placement

source flow/common.tcl
open_checkpoint 2_3_pdn.odb
read_modes $gplace_modes
set_wire_estimates
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Give every tie input its own tie cell, to be shared after placement
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# Place with the pads and SRAMs fixed, timing and routability driven
set placement_args [list -density $place_density -pad_left $cell_padding -pad_right $cell_padding]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
if {$routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# Share each tie cell among the loads in a square of tie_bin microns, up to
# the fanout limit. Each tie now sits beside its one load.
proc share_ties {master port} {
  set bins {}
  foreach inst [instances_of $master] {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / [dbu $::tie_bin]}],[expr {$y / [dbu $::tie_bin]}]" $inst
  }
  set removed 0
  dict for {key ties} $bins {
    set kept_net NULL
    set count 0
    foreach tie $ties {
      set net [[$tie findITerm $port] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          lappend loads $iterm
        }
      }
      if {$kept_net eq "NULL" || $count + [llength $loads] > $::tie_fanout} {
        set kept_net $net
        set count [llength $loads]
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $kept_net
      }
      incr count [llength $loads]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Removed $removed shared $master cells, [llength [instances_of $master]] left"
}
share_ties {*}$tie_high
share_ties {*}$tie_low

# Join the new ties to the supplies
global_connect

save_checkpoint 3_1_gplace.odb

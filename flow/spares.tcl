# Fieldfare spare cells

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_procs.tcl
open_checkpoint 4_3_hold.odb

# Keep-outs: every SRAM with its halo
set keep_outs {}
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  lappend keep_outs [list \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

proc kept_out {x y} {
  foreach box $::keep_outs {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

# Put one spare group at the centre of each square of the core grid that is
# clear of the SRAMs. Every input is tied low, by tie cells of the group's
# own up to the tie fanout, and the outputs stay open.
set core [[block] getCoreArea]
set x_min [microns [$core xMin]]
set y_min [microns [$core yMin]]
set columns [expr {int([microns [$core dx]] / $spare_pitch)}]
set rows [expr {int([microns [$core dy]] / $spare_pitch)}]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set spares {}
set groups 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_min + ($column + 0.5) * $spare_pitch}]
    set y [expr {$y_min + ($row + 0.5) * $spare_pitch}]
    if {[kept_out $x $y]} {
      continue
    }
    set prefix "spare_${row}_${column}"
    set ties 0
    set loads $tie_fanout
    set index 0
    foreach cell $spare_group {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] ${prefix}_$index]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$loads == $tie_fanout} {
          set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie_$ties]
          $tie setLocation [dbu $x] [dbu $y]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create [block] ${prefix}_low_$ties]
          [$tie findITerm [lindex $tie_low 1]] connect $tie_net
          lappend spares $tie
          incr ties
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
      lappend spares $inst
      incr index
      incr cells
    }
    incr groups
  }
}

# Legalize the spares around their places and join them to the supplies.
# Then mark them dont_touch so that no later repair removes them, which also
# keeps global_connect off them.
detailed_placement
check_placement -verbose
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

write_report spares.txt [list \
  "spare groups $groups" \
  "spare cells $cells" \
  "cells in a group [join $spare_group {, }]"]

save_checkpoint 4_4_spares.odb

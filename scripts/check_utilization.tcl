# Fieldfare core utilization facts

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc box {rect} {
  global scale
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
    [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

proc area {master} {
  global scale
  return [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
}

# Move the design on purpose for the selftest: add delay cells, or take
# cells out, until the utilization is the target plus the given shift
if {[info exists ::env(CHECK_SHIFT)]} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
  set taken 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set taken [expr {$taken + [area $master]}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set taken [expr {$taken + [area $master]}]
      lappend cells $inst
    }
  }
  set wanted [expr {($target_utilization + $::env(CHECK_SHIFT)) * $core_area - $taken}]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set added 0
  while {$wanted > [area $master] / 2} {
    set inst [odb::dbInst_create $block $master utilization_selftest_$added]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    set wanted [expr {$wanted - [area $master]}]
    incr added
  }
  set removed 0
  while {$wanted < 0 && $removed < [llength $cells]} {
    set inst [lindex $cells $removed]
    set wanted [expr {$wanted + [area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "Added $added delay cells and took out $removed cells"
}

# Standard cells are the row cells less fill and decap (LEF class CORE
# SPACER). Antenna diodes take row sites and count, in their own line too.
set cell_count 0
set cell_area 0.0
set antenna_count 0
set antenna_area 0.0
set filler_area 0.0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros "\{\"name\": \"[$inst getName]\", \"box\": [box [$inst getBBox]]\}"
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[$master isFiller]} {
    set filler_area [expr {$filler_area + [area $master]}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area $master]}]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr antenna_count
    set antenna_area [expr {$antenna_area + [area $master]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# Row area, which the floorplan has cut under the SRAMs and their halos
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + [$row_box dx] * [$row_box dy] / $scale / $scale}]
}

set out [open $::env(CHECK_JSON) w]
puts $out "\{\"target_utilization\": $target_utilization, \"macro_halo\": $macro_halo,"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
puts $out "\"cell_count\": $cell_count, \"cell_area\": $cell_area, \"unplaced\": $unplaced,"
puts $out "\"antenna_count\": $antenna_count, \"antenna_area\": $antenna_area, \"filler_area\": $filler_area,"
puts $out "\"row_area\": $row_area, \"rows\": [llength [$block getRows]],"
puts $out "\"macros\": \[[join $macros ",\n  "]\]\}"
close $out

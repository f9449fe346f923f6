# Fieldfare hold cell area

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Break the design on purpose for the selftest: add unplaced delay cells worth
# a tenth of the cell area
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "delays"} {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isCore] && ![regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]]} {
      set area [expr {$area + [$cell getWidth] * [$cell getHeight] / $scale / $scale}]
    }
  }
  set count [expr {int(0.1 * $area / ([$master getWidth] * [$master getHeight] / $scale / $scale)) + 1}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_selftest_$index
  }
  puts "Added $count delay cells"
}

# Hold cells are the resizer's hold buffers, named hold*, and every delay
# cell, including those that the RTL puts before the SRAM inputs. Filler,
# tie and antenna cells are not logic and count in neither area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"cell_area\": $cell_area, \"hold_area\": $hold_area, \"hold_cells\": $hold_count\}"
close $out

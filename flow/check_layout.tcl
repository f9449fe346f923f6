# Fieldfare layout checks

source flow/common.tcl
open_checkpoint 3_2_dplace.odb
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Macros: placed and fixed, inside the core, on the grid, apart from each other
puts "Checking the SRAMs"
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [instances_of $sram_master]
if {[llength $macros] != 10} {
  fail "expected 10 SRAMs, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies: every supply pin on a supply net, and each core net a connected grid
puts "Checking the supplies"
set open_pins 0
set supply_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pins [$master getName]]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins [$master getName] $pins
  }
  foreach {pin type} [dict get $supply_pins [$master getName]] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "  [$inst getName]/$pin"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins without their supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

puts "$failures failures"
if {$failures > 0} {
  exit 1
}

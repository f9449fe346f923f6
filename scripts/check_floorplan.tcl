# Fieldfare floorplan facts

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box {rect} {
  global scale
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
    [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

proc tcl_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [quote $item]
  }
  return "\[[join $quoted {, }]\]"
}

set out [open $::env(CHECK_JSON) w]
puts $out "\{"

# Flow settings
set strips {}
foreach strip $macro_strips {
  lassign $strip anchor gap collars orientation
  lappend strips "\{\"anchor\": [quote $anchor], \"gap\": $gap, \"collars\": [tcl_list $collars], \"orientation\": [quote $orientation]\}"
}
puts $out "\"settings\": \{\"target_utilization\": $target_utilization, \"macro_halo\": $macro_halo,"
puts $out "  \"signal_layers\": [tcl_list $signal_layers], \"strips\": \[[join $strips {, }]\],"
puts $out "  \"pads\": \{\"south\": [tcl_list $pads_south], \"east\": [tcl_list $pads_east],"
puts $out "    \"north\": [tcl_list $pads_north], \"west\": [tcl_list $pads_west]\}\},"

# Die, core and cell areas
set cell_area 0.0
set cell_count 0
set plain_flops 0
set open_enables 0
set scan_flops 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote $name], \"orientation\": [quote [$inst getOrient]], \"box\": [box [$inst getBBox]]\}"
  } elseif {[$master isCore] && ![$master isFiller]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[regexp {^sg13g2_dfrbpq?_\d$} $name]} {
      incr plain_flops
    }
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
      if {[[$inst findITerm SCE] getNet] eq "NULL"} {
        incr open_enables
      }
    }
  }
}
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
puts $out "\"cell_area\": $cell_area, \"cell_count\": $cell_count,"
puts $out "\"scan\": \{\"plain_flops\": $plain_flops, \"scan_flops\": $scan_flops, \"open_enables\": $open_enables\},"
puts $out "\"macros\": \[[join $macros ",\n  "]\],"

# Standard cells inside a macro's halo
set halo [expr {round($macro_halo * $scale)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set keepout [$inst getBBox]
  set x0 [expr {[$keepout xMin] - $halo}]
  set y0 [expr {[$keepout yMin] - $halo}]
  set x1 [expr {[$keepout xMax] + $halo}]
  set y1 [expr {[$keepout yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intruders [$cell getName]
    }
  }
}
puts $out "\"halo_intruders\": [tcl_list [lrange $intruders 0 19]], \"halo_intruder_count\": [llength $intruders],"

# Pads with the port on their pad pin
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set port ""
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set port [[$pin getNet] getName]
  }
  lappend pads "\{\"name\": [quote [$inst getName]], \"master\": [quote $master], \"port\": [quote $port], \"orientation\": [quote [$inst getOrient]], \"box\": [box [$inst getBBox]]\}"
}
puts $out "\"pads\": \[[join $pads ",\n  "]\],"

# Supply straps by layer and shape
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      lappend straps "\[[quote [$net getName]], [quote [[$wire getTechLayer] getName]], [box $wire]\]"
    }
  }
}
puts $out "\"straps\": \[[join $straps ",\n  "]\]"
puts $out "\}"
close $out

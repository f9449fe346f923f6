# Fieldfare pad facts

source $::env(PIN_SETTINGS)
read_db $::env(PIN_DB)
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

set out [open $::env(PIN_JSON) w]
puts $out "\{\"platform_dir\": [quote $platform_dir],"
puts $out "\"die\": [box [$block getDieArea]],"

# Each I/O cell with its bond pad and the net on every pin
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets "[quote [[$iterm getMTerm] getName]]: [quote [$net getName]]"
    }
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  set bond_box null
  set bond_net ""
  if {$bond ne "NULL"} {
    set bond_box [box [$bond getBBox]]
    set pin [$bond findITerm pad]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set bond_net [[$pin getNet] getName]
    }
  }
  lappend pads "\{\"name\": [quote [$inst getName]], \"master\": [quote $master], \"box\": [box [$inst getBBox]],\
\"nets\": \{[join $nets {, }]\}, \"bond_box\": $bond_box, \"bond_net\": [quote $bond_net]\}"
}
puts $out "\"pads\": \[[join $pads ",\n  "]\]\}"
close $out
puts "Read [llength $pads] pads from $::env(PIN_DB)"

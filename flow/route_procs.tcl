# Fieldfare routing procedures, which detailed routing, the ECO rounds and
# the drive repair share

# Each cell's master and place, to find later which cells an edit changed
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Route, then repair the antennas that the wires show and route the changed
# nets again, up to the flow's number of rounds. Returns the rounds taken.
proc route_with_antennas {drc_report} {
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < $::antenna_iterations} {
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    detailed_route {*}$route_args
    incr rounds
  }
  return $rounds
}

# Markers that the router left in its last report
proc router_markers {drc_report} {
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $file
  }
  return $markers
}

# Route again, inside an incremental global route that the caller started,
# every net in the dictionary touched and every net on a cell that is new,
# resized or moved since the places noted in start. Returns the changed
# cells, the nets routed again and the antenna rounds.
proc reroute_changes {start touched drc_report} {
  set changed 0
  foreach inst [[block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Changed $changed cells, routing [dict size $touched] nets again"
  global_connect
  global_route -end_incremental
  set rounds [route_with_antennas $drc_report]
  return [list $changed [dict size $touched] $rounds]
}

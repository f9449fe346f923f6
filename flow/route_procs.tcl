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

# Route, then, where repair is 1, repair the antennas that the wires show
# and route the changed nets again, up to the flow's number of rounds. With
# route_first 0 the first route is left out, for a database whose wires are
# already routed. Returns the rounds taken. Each antenna round reruns the
# router's pin access and first passes, 8 to 9 minutes at the pinned thread
# count in run b21, so only the last routing stage repairs antennas: the
# diodes of earlier stages would be moved or rerouted by the stages after.
proc route_with_antennas {drc_report repair {route_first 1}} {
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  if {$route_first} {
    detailed_route {*}$route_args
  }
  set rounds 0
  while {$repair && [check_antennas] > 0 && $rounds < $::antenna_iterations} {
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

# Remove every buffer whose output net has no load, and then its driver if
# that is left without loads too. Moving clock sinks between tree nets can
# empty a tree builder's net: in run b19 the SRAM clock pins left the centre
# region's macro tree (three buf_16) without a load, and the router stops on
# a net of one pin (DRT-0222). Returns the nets that lost a load.
proc remove_dead_buffers {} {
  set lost_names {}
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [[block] getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      puts "Removing [$inst getName], whose net [$output getName] has no load"
      if {$input ne "NULL"} {
        lappend lost_names [$input getName]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set lost {}
  foreach name [lsort -unique $lost_names] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set lost $name $net
    }
  }
  return $lost
}

# Route again, inside an incremental global route that the caller started,
# every net in the dictionary touched and every net on a cell that is new,
# resized or moved since the places noted in start; where repair is 1,
# repair antennas after (route_with_antennas). Returns the changed cells,
# the nets routed again and the antenna rounds.
proc reroute_changes {start touched drc_report repair} {
  set touched [dict merge $touched [remove_dead_buffers]]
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

  # Skip the router when nothing changed, since its pin access and first
  # passes take 8 to 9 minutes on the whole design even then, unless
  # antennas are to be repaired
  if {[dict size $touched] == 0} {
    file delete $drc_report
    if {!$repair || [check_antennas] == 0} {
      return [list 0 0 0]
    }
    return [list 0 0 [route_with_antennas $drc_report $repair 0]]
  }
  set rounds [route_with_antennas $drc_report $repair]
  return [list $changed [dict size $touched] $rounds]
}

# Stop when a net's global route misses one of its pins, on which the
# detailed router would stop (DRT-0222) after its pin access step. Nets with
# fewer than two pins and supply nets are left out.
proc require_guides {} {
  set missing {}
  set checked 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr checked
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm $iterms {
      set pin [$iterm getBBox]
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
      set seen 0
      foreach box $boxes {
        lassign $box gx0 gy0 gx1 gy1
        if {$x0 <= $gx1 && $gx0 <= $x1 && $y0 <= $gy1 && $gy0 <= $y1} {
          set seen 1
          break
        }
      }
      if {!$seen} {
        lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  puts "Guides checked on $checked nets, [llength $missing] pins without a guide"
  if {[llength $missing] > 0} {
    error "pins without a global route guide:\n[join [lrange $missing 0 49] \n]"
  }
}


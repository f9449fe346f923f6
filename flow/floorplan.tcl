# Fieldfare floorplan

source flow/common.tcl
open_checkpoint 2_1_scan.odb

# Measure the cell area after scan replacement
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Place the frozen outline on a 30.24 um grid, which is whole sites
# (0.48 um) and whole rows (3.78 um) both, with the ring margin rounded up to
# the same grid so that the rows start at the core edge
set core_grid 30.24
set core_side [expr {$core_grid_count * $core_grid}]
set margin [expr {$sealring_offset + $bondpad_size + $io_length + $core_ring_space}]
set margin [expr {ceil($margin / $core_grid) * $core_grid}]
set die_side [expr {$core_side + 2 * $margin}]
set report [open $report_dir/floorplan.txt w]
puts $report "standard cells        $cell_count"
puts $report "cell area um2         [format %.0f $cell_area]"
puts $report "macro area um2        [format %.0f $macro_area]"
puts $report "core side um          [format %.2f $core_side]"
puts $report "die side um           [format %.2f $die_side]"
puts $report "utilization           [format %.4f [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]]"
puts $report "routed estimate       [format %.4f [expr {($cell_area * $cell_area_growth + $macro_area) / ($core_side * $core_side)}]]"
close $report
puts [exec cat $report_dir/floorplan.txt]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

# Make signal tracks on the cells' grid, and the platform's on the top metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {fmod($margin, $track_pitch_x)}] -y_offset [expr {fmod($margin, $track_pitch_y)}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply connections of pads, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $sealring_offset}]

# Find each signal pad by the port on its pad pin. Supply pads are named by
# side and index (u_pad_vdd_s0 is the first VDD pad of the south side).
set pad_of {}
set supply_pads {}
foreach inst [instances_of sg13g2_IOPad*] {
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict set pad_of [[$pin getNet] getName] [$inst getName]
  } elseif {[regexp {_([senw])(\d+)(\.|$)} [$inst getName] -> side index]} {
    set kind [string toupper [string map {sg13g2_IOPad ""} [[$inst getMaster] getName]]]
    dict lappend supply_pads $kind,$side [$inst getName]
  } else {
    error "no side in the name of supply pad [$inst getName]"
  }
}

proc pad_names {side ports} {
  global pad_of supply_pads
  set names {}
  foreach port $ports {
    if {$port in {VDD VSS IOVDD IOVSS}} {
      set pads [lsort -dictionary [dict get $supply_pads $port,$side]]
      lappend names [lindex $pads 0]
      dict set supply_pads $port,$side [lrange $pads 1 end]
    } elseif {[dict exists $pad_of $port]} {
      lappend names [dict get $pad_of $port]
    } else {
      error "no pad for $port"
    }
  }
  return $names
}

# The rows run west to east and south to north
place_pads -row IO_SOUTH [pad_names s $pads_south]
place_pads -row IO_EAST [pad_names e $pads_east]
place_pads -row IO_NORTH [lreverse [pad_names n $pads_north]]
place_pads -row IO_WEST [lreverse [pad_names w $pads_west]]
foreach {kind pads} $supply_pads {
  if {[llength $pads] > 0} {
    error "supply pads left over: $pads"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach inst [instances_of sg13g2_IOPad*] {
  lappend pad_names [$inst getName]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size - $bondpad_exit}]] $pad_names

# Connect each bond pad, put a pin of its port on it, supply pads too, and
# bridge the gap to its I/O cell with metal. place_bondpad connects and
# places the pin only for a bond pad that touches its I/O cell.
# The connection is special, as the tool makes it, or the tree builder
# takes the bond pad for a clock sink.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach name $pad_names {
  set pad [[block] findInst $name]
  set bond [[block] findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    error "no bond pad for $name"
  }
  set pin [$pad findITerm pad]
  if {$pin ne "NULL"} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    $pin setSpecial
  } else {
    set supply [string toupper [string map {sg13g2_IOPad ""} [[$pad getMaster] getName]]]
    set net [[block] findNet $supply]
    if {$net eq "NULL"} {
      error "no supply net $supply for $name"
    }
  }
  [$bond findITerm pad] connect $net
  [$bond findITerm pad] setSpecial
  $net setSpecial
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0 && $pin eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bterms [list $bterm]
  }
  if {[llength $bterms] != 1} {
    error "net [$net getName] has [llength $bterms] ports"
  }
  set bterm [lindex $bterms 0]
  if {$pin ne "NULL" && [llength [$bterm getBPins]] > 0} {
    error "port [$bterm getName] already placed"
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$bond getBBox]
  odb::dbBox_create $bpin $topmetal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM

  # Bridge the exit gap on Metal2 to TopMetal2, across the bond pad's width
  set cell [$pad getBBox]
  if {[$box yMax] <= [$cell yMin]} {
    set bridge [list [$box xMin] [$box yMax] [$box xMax] [$cell yMin]]
  } elseif {[$box yMin] >= [$cell yMax]} {
    set bridge [list [$box xMin] [$cell yMax] [$box xMax] [$box yMin]]
  } elseif {[$box xMax] <= [$cell xMin]} {
    set bridge [list [$box xMax] [$box yMin] [$cell xMin] [$box yMax]]
  } else {
    set bridge [list [$cell xMax] [$box yMin] [$box xMin] [$box yMax]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$bridge STRIPE
  }
}
remove_io_rows

# SRAM inside the named collar
proc sram_in_collar {collar} {
  set found {}
  foreach inst [instances_of $::sram_master] {
    if {$collar in [split [$inst getName] "./"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::sram_master in collar $collar, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place the SRAM strips, centred, flush to the core top and bottom
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set strip_left [expr {$core_left + round(($core_width - 2 * $sram_width - $sram_pair_gap) / 2 / $site_width) * $site_width}]
set top_edge $core_top
set bottom_edge $core_bottom
foreach strip $macro_strips {
  lassign $strip anchor gap collars orientation
  if {$anchor eq "top"} {
    set y [expr {$top_edge - $gap - $sram_height}]
    set top_edge $y
  } else {
    set y [expr {$bottom_edge + $gap}]
    set bottom_edge [expr {$y + $sram_height}]
  }
  set x $strip_left
  foreach collar $collars {
    set inst [sram_in_collar $collar]
    set location [list [format %.3f $x] [format %.3f $y]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    set x [expr {$x + $sram_width + $sram_pair_gap}]
  }
}

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 2_2_floorplan.odb

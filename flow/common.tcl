# Fieldfare flow procedures

source flow/settings.tcl
set_thread_count $thread_count

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Read the constraints of each mode as a scene at the slow corner
proc read_modes {modes} {
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
  }
}

# Estimate wires with the platform's layer values scaled to the slow
# corner's extraction. On run b20's routed design the platform's values left
# near-critical endpoints 0.13 to 0.15 ns better on the estimates than on the
# extracted wires, and scaled by 1.11 0.19 ns worse.
proc set_wire_estimates {} {
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set scale $::wire_rc_scale
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)\s*$} $line -> via resistance]} {
      set_layer_rc -via $via -resistance [expr {$resistance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind resistance capacitance]} {
      set_wire_rc -$kind -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      error "set_wire_estimates: unparsed line in setRC.tcl: $line"
    }
  }
}

proc open_checkpoint {name} {
  read_slow_libs
  read_db $::out_dir/$name
}

proc save_checkpoint {name} {
  write_db $::out_dir/$name
  puts "Saved $::out_dir/$name"
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Instances of a master, by master name pattern
proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

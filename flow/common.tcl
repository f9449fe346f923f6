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

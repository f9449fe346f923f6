# Fieldfare clock arrival facts

source $::env(CHECK_SETTINGS)
source flow/backend_settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

proc block {} {
  return [ord::get_db_block]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

source flow/backend_procs.tcl

# Break the design on purpose for the selftest: clock one SRAM straight from
# the clock pad, far ahead of its registers
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "sram"} {
  set sram [lindex [instances_of $sram_master] 0]
  set pad_net [[[pad clk] findITerm p2c] getNet]
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$sram findITerm $pin]
    $iterm disconnect
    $iterm connect $pad_net
  }
  puts "Clocked [$sram getName] from the pad"
  set broken [$sram getName]
}

# Time the functional mode at the slow corner with the built tree, on the
# flow's extracted parasitics where the design is routed. Those must be read
# as SPEF, because extract_parasitics leaves the timer without them.
set clock_tree_built 1
read_sdc constraints/func.sdc
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "the database is routed and has no parasitics at $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Time the design once, so that the arrivals below are found. Reading an
# arrival before any timing command crashes the timer.
report_worst_slack -max -digits 3

set out [open $::env(CHECK_JSON) w]
puts $out "\{\"parasitics\": \"$parasitics\", \"broken\": \"[expr {[info exists broken] ? $broken : ""}]\", \"sinks\": \["
set lines {}
foreach item [clock_arrivals clk] {
  lassign $item name arrival
  lappend lines "\[\"[string map {\\ \\\\ \" \\\"} $name]\", [format %.4f $arrival]\]"
}
puts $out [join $lines ",\n"]
puts $out "\]\}"
close $out

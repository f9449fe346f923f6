# Fieldfare scan chain trace

source $::env(CHAIN_SETTINGS)
source flow/backend_settings.tcl
read_db $::env(CHAIN_DB)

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

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The scan_out gate in any drive strength, since the timing ECO may resize it
set scan_out_family "[regsub {_[0-9]+$} $scan_out_gate {}]_*"

# Kind of a cell that passes a chain's bit on: its input pin, output pin and
# whether it inverts. Anything else on a chain's path stops the trace.
proc path_cell {master} {
  if {[regexp {^sg13g2_buf_\d+$} $master]} {
    return {buffer A X 0}
  }
  if {[regexp {^sg13g2_dlygate\w+$} $master]} {
    return {delay A X 0}
  }
  if {[regexp {^sg13g2_inv_\d+$} $master]} {
    return {inverter A Y 1}
  }
  return {}
}

# Whether a net reaches a scan_out pad through buffers
proc scan_out_reached {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_IOPadOut16mA"} {
        if {[string match {scan_out*} [[[$inst findITerm pad] getNet] getName]]} {
          return 1
        }
      } elseif {[lindex [path_cell $master] 0] in {buffer delay}} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# Scan loads reached from a net through buffers, delay cells and inverters,
# each with the cells on its way and their inversions
proc scan_loads {net} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net path
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $path]
      } elseif {$master eq $::lockup_cell && $pin eq "D"} {
        lappend found [list lockup $inst $path]
      } elseif {[string match $::scan_out_family $master] && $pin eq "A" && [scan_out_reached [[$inst findITerm X] getNet]]} {
        lappend found [list gate $inst $path]
      } elseif {$master eq "sg13g2_IOPadOut16mA" && $pin eq "c2p"} {
        lappend found [list pad $inst $path]
      } else {
        set kind [path_cell $master]
        if {$kind ne "" && $pin eq [lindex $kind 1]} {
          set output [[$inst findITerm [lindex $kind 2]] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [concat $path [list [list [lindex $kind 0] $inst [lindex $kind 3]]]]]
          }
        }
      }
    }
  }

  # Drop scan_out gates and pads that belong to no scan_out port, such as
  # buffers on a flop's functional output that reach another output pad
  set kept {}
  foreach load $found {
    lassign $load kind inst
    if {$kind eq "pad" && ![string match {scan_out*} [[[$inst findITerm pad] getNet] getName]]} {
      continue
    }
    lappend kept $load
  }
  return $kept
}

# Port that drives a net through buffers, and the inversions on the way
proc source_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      return [list [[[$inst findITerm pad] getNet] getName] $inversions]
    }
    set kind [path_cell $master]
    if {$kind eq ""} {
      break
    }
    incr inversions [lindex $kind 3]
    set net [[$inst findITerm [lindex $kind 1]] getNet]
  }
  return [list unknown 0]
}

proc element {kind inst clock edge inverted} {
  return "\{\"kind\": [quote $kind], \"name\": [quote [$inst getName]], \"master\": [quote [[$inst getMaster] getName]], \"clock\": [quote $clock], \"edge\": [quote $edge], \"inverted\": $inverted\}"
}

# Trace each chain from its scan_in pad to its scan_out pad
set out [open $::env(CHAIN_JSON) w]
puts $out "\{\"chains\": \["
set visited {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [pad "scan_in\[$index\]"]
  set elements [list [element pad $scan_in "" "" 0]]
  set problem ""
  set gate_input ""
  set inverted 0
  set net [[$scan_in findITerm p2c] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "net [$net getName] has [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind inst path
    foreach step $path {
      lassign $step step_kind step_inst step_inverts
      set inverted [expr {$inverted ^ $step_inverts}]
      lappend elements [element $step_kind $step_inst "" "" $inverted]
    }
    if {[dict exists $visited $inst]} {
      set problem "[$inst getName] is reached twice"
      break
    }
    dict set visited $inst 1
    switch $kind {
      flop {
        lassign [clock_source [$inst findITerm CLK]] clock inversions
        lappend elements [element flop $inst $clock [expr {$inversions % 2 ? "falling" : "rising"}] $inverted]
        set net [[$inst findITerm Q] getNet]
      }
      lockup {
        lassign [clock_source [$inst findITerm GATE_N]] clock inversions
        lappend elements [element lockup $inst $clock [expr {$inversions % 2 ? "high" : "low"}] $inverted]
        set net [[$inst findITerm Q] getNet]
      }
      gate {
        set gate_input [lindex [source_port [[$inst findITerm B] getNet]] 0]
        lappend elements [element gate $inst "" "" $inverted]
        set net [[$inst findITerm X] getNet]
      }
      pad {
        lappend elements [element pad $inst "" "" $inverted]
        break
      }
    }
    if {$net eq "NULL"} {
      set problem "[$inst getName] drives nothing"
      break
    }
  }
  set scan_out ""
  if {$problem eq ""} {
    set scan_out [[[$inst findITerm pad] getNet] getName]
  }
  puts "chain $index: [llength $elements] cells from scan_in\[$index\] to [expr {$scan_out eq "" ? "nowhere" : $scan_out}] $problem"
  puts $out "  \{\"index\": $index, \"scan_in\": [quote "scan_in\[$index\]"], \"scan_out\": [quote $scan_out],"
  puts $out "   \"gate_input\": [quote $gate_input], \"problem\": [quote $problem],"
  puts $out "   \"elements\": \[[join $elements ",\n    "]\]\}[expr {$index < $chain_count - 1 ? "," : ""}]"
}
puts $out "\]\}"
close $out

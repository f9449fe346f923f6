# Fieldfare scan chain facts

source $::env(CHECK_SETTINGS)
source flow/backend_settings.tcl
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

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The scan_out port that a net drives through buffers and its pad, if any
proc scan_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {$master eq "sg13g2_IOPadOut16mA"} {
        set port [[[$load getInst] findITerm pad] getNet]
        if {$port ne "NULL" && [string match {scan_out*} [$port getName]]} {
          return [$port getName]
        }
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  return ""
}

# The scan_out gate in any drive strength: the timing ECO may resize it (run
# b10 made scan_out_gate_6 an and2_2)
set scan_out_family "[regsub {_[0-9]+$} $scan_out_gate {}]_*"

# Scan loads of a net, through buffers, delay cells and inverters: flop scan inputs,
# lockup latch inputs, and scan_out pads through their test_mode gates
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set inversions 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $::lockup_cell && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[string match $::scan_out_family $master] && [scan_port [[$inst findITerm X] getNet]] ne ""} {
        lappend found [list out [scan_port [[$inst findITerm X] getNet]]]
      } elseif {$master eq "sg13g2_IOPadOut16mA" && [string match {scan_out*} [[[$inst findITerm pad] getNet] getName]]} {
        lappend found [list out [[[$inst findITerm pad] getNet] getName]]
      } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Break the design on purpose for the selftest: take the first lockup latch
# out and join its input to its output's loads
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "lockup"} {
  set latch [lindex [instances_of $lockup_cell] 0]
  if {$latch eq ""} {
    error "no lockup latch to take out"
  }
  set input [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Took out [$latch getName]"
  odb::dbInst_destroy $latch
}

# Trace each chain from its scan_in pad
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"chains\": \["
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set elements {}
  set end ""
  set problem ""
  set net [[[pad "scan_in\[$index\]"] findITerm p2c] getNet]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "net [$net getName] has [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "out"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      set problem "[$item getName] is reached twice"
      break
    }
    dict set on_chain $item $index
    if {$kind eq "flop"} {
      lassign [clock_source [$item findITerm CLK]] domain inversions
      set output [[$item findITerm Q] getNet]
    } else {
      lassign [clock_source [$item findITerm GATE_N]] domain inversions
      set output [[$item findITerm Q] getNet]
    }
    lappend elements "\{\"kind\": [quote $kind], \"name\": [quote [$item getName]], \"domain\": [quote $domain], \"inverted\": $inversions\}"
    set net $output
  }
  puts $out "  \{\"index\": $index, \"end\": [quote $end], \"problem\": [quote $problem], \"elements\": \[[join $elements {, }]\]\}[expr {$index < $chain_count - 1 ? "," : ""}]"
}
puts $out "\],"

# Every scan flop with its clock, to find those that no chain reaches
set flops {}
foreach inst [instances_of sg13g2_sdf*] {
  if {[dict exists $on_chain $inst]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] domain inversions
  lappend flops "\{\"name\": [quote [$inst getName]], \"domain\": [quote $domain], \"inverted\": $inversions\}"
}
puts $out "\"off_chain\": \[[join $flops {, }]\],"
puts $out "\"shift_clocks\": \[[join [lmap clock $shift_clocks {quote $clock}] {, }]\],"
puts $out "\"synchronizer_first_stage\": [quote $synchronizer_first_stage]\}"
close $out

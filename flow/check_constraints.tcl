# Fieldfare constraint checks

source flow/common.tcl
open_checkpoint 3_2_dplace.odb
set mode $::env(MODE)
set failures 0

proc fail {message} {
  global failures mode
  puts "FAIL $mode: $message"
  incr failures
}

# Read the mode's constraints and fail on any object that matches nothing
puts "Checking the constraints of $mode"
utl::teeStringBegin
set status [catch {read_sdc constraints/$mode.sdc} message]
set log [utl::teeStringEnd]
if {$status} {
  fail "read_sdc stopped: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {not found|matches nothing|no matches} $line]} {
    fail $line
  }
}

# Collect the scan data inputs that stay open until the chains are stitched
set open_scan {}
foreach inst [instances_of sg13g2_sdf*] {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend open_scan [string map {\\ ""} [$inst getName]]/SCD
  }
}
set open_scan [lsort $open_scan]

# Fail on every other unconstrained endpoint, unclocked register or loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set skipped 0
foreach line [split $log "\n"] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^\S+/\S+$} $text]} {
    if {[lsearch -sorted $open_scan $text] >= 0} {
      incr skipped
    } else {
      fail "unconstrained $text"
    }
  } elseif {[regexp {^(Warning|Error)} $text] && ![regexp {unconstrained endpoints} $text]} {
    fail $text
  }
}
puts "$mode: $skipped open scan data inputs left for stitching"

puts "$mode: $failures failures"
if {$failures > 0} {
  exit 1
}

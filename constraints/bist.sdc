# Memory self-test mode

set timing_mode bist
set core_period 8.333
set pixel_period 20.0
set jtag_period 100.0
set shift_period 50.0
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl

# Run the self-test from the TAP with scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/board.tcl
source $constraints_dir/pixel_port.tcl
source $constraints_dir/spi.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/status.tcl
source $constraints_dir/scan.tcl
source $constraints_dir/crossings.tcl

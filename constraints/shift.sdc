# Scan shift mode

set timing_mode shift
set core_period 50.0
set pixel_period 50.0
set jtag_period 100.0
set shift_period 50.0
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl

# Select scan test. scan_en stays free, so that its own path to every scan flop is timed at the
# shift rate. clk and pix_clk come from one tester clock and are timed together.
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/board.tcl
source $constraints_dir/pixel_port.tcl
source $constraints_dir/spi.tcl
source $constraints_dir/jtag.tcl
source $constraints_dir/status.tcl
source $constraints_dir/scan.tcl
source $constraints_dir/crossings.tcl

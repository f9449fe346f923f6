# Clock crossings

if {$timing_mode ne "shift"} {
    # clk and pix_clk have no phase relation outside shift. Every path between them is a pixel word
    # and address behind the word toggle, a frame toggle, or CAPTURE_EN and the ROI origin, each
    # synchronized or qualified. Each is bounded to the capturing period, and hold is cut.
    set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk] $pixel_period
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
}

# The self-test request and acknowledge pass through synchronizers, and the results are held once
# done is set and taken only after the synchronized done. jtag_tck has no phase relation to clk in
# any mode, so these paths are bounded to the capturing period, and hold is cut.
set_max_delay -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck] $jtag_period
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# rst_n asserts asynchronously and releases through reset_sync in clk and pix_clk, or directly in
# scan test. It is bounded to one core period like the other asynchronous inputs, and removal is cut.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

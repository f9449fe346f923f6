# Pixel port

set pixel_inputs [get_ports {pix_data[*] pix_lval pix_fval}]

if {$timing_mode in {func bist}} {
    set_input_delay -clock pix_clk -max 9.0 $pixel_inputs
    set_input_delay -clock pix_clk -min 2.0 $pixel_inputs
} else {
    # The tester changes the pixel inputs at most once a shift cycle and holds them through every
    # capture pulse, so in scan test they are bounded like asynchronous pins, without a hold check.
    # The zero input delay only gives the capture registers a clock in OpenSTA's view.
    set_input_delay -clock pix_clk 0.0 $pixel_inputs
    set_max_delay -ignore_clock_latency -from $pixel_inputs $shift_period
    set_false_path -hold -from $pixel_inputs
}

# Scan ports

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$timing_mode eq "shift"} {
    set_input_delay -clock clk -max 20.0 [get_ports scan_en]
    set_input_delay -clock clk -min 20.0 [get_ports scan_en]
    set_input_delay -clock clk -max 20.0 $scan_inputs
    set_input_delay -clock clk -min 20.0 $scan_inputs
    set_output_delay -clock clk -max 22.0 $scan_outputs
    set_output_delay -clock clk -min 0.0 $scan_outputs
    # A chain that ends on pix_clk flops is strobed with pix_clk, so every output is timed against both
    set_output_delay -clock pix_clk -max 22.0 -add_delay $scan_outputs
    set_output_delay -clock pix_clk -min 0.0 -add_delay $scan_outputs
} else {
    # Outside shift scan_en is 0, so no scan flop takes its scan input, and the tester moves the scan
    # pins only while shifting. They are bounded to one shift period, without a hold check.
    set_max_delay -ignore_clock_latency -from $scan_inputs $shift_period
    set_false_path -hold -from $scan_inputs
    set_max_delay -to $scan_outputs $shift_period
}

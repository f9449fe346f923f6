# Status pins

set status_outputs [get_ports {st_ready st_busy st_match st_error}]

if {$timing_mode in {func bist}} {
    set_output_delay -clock clk -max 0.0 $status_outputs
    set_output_delay -clock clk -min 0.0 $status_outputs

    # status_hold keeps every status pin at one value for eight clk cycles after a change, so a new
    # value has eight cycles to reach the board. The testbench's status_monitor asserts that each pin
    # holds for eight cycles.
    set_multicycle_path -setup 8 -to $status_outputs
    set_multicycle_path -hold 7 -to $status_outputs
} else {
    # The tester does not strobe the status pins in scan test. They are bounded to one shift period.
    set_max_delay -to $status_outputs $shift_period
}

# Clocks

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
create_clock -name jtag_tck -period $jtag_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold data slews to the layout flow's target ahead of routing
if {[info exists ::flow_slew_target]} {
    set_max_transition $::flow_slew_target [current_design]
}

# JTAG port

set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -max 40.0 $jtag_inputs
set_input_delay -clock jtag_tck -min 40.0 $jtag_inputs

# TDO changes on the falling edge of jtag_tck, as IEEE 1149.1 requires, and the tester captures it
# on the next rising edge. The requirements' 45 ns output delay counts back from that rising edge,
# so the path has half a period, 5 ns at 10 MHz, from the falling edge through both pads.
set_output_delay -clock jtag_tck -max 45.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# jtag_trst_n is asynchronous to jtag_tck. The board releases it with TMS high or TCK stopped, so
# the TAP stays in Test-Logic-Reset whichever edge the release meets. It is bounded to one TCK period, and its
# removal check is cut.
set_max_delay -ignore_clock_latency -from [get_ports jtag_trst_n] $jtag_period
set_false_path -hold -from [get_ports jtag_trst_n]

# Fieldfare clock trim settings, which both steps of the trim read

# Skew that the trim aims at over the registers, under the specification's
# 0.6 ns, and the part of the SRAM clock pins' planned lead that it keeps
# on top. The trim's own rerouting and resizing move clk past its aim: from
# 0.50 ns to 0.537 ns in run b20 (26 groups delayed) and to 0.596 ns in
# run b21 (767 groups), so it aims 0.05 ns lower. The ECO rounds after the
# trim move clk by a few picoseconds: in run b19 the skew went from 0.646
# to 0.639 and 0.640 ns over two rounds.
set trim_skew_target 0.45
set trim_sram_lead 0.05

# Delay of one sg13g2_buf_4 in series on a clock net at the slow corner,
# for the count of buffers and for the room under the top. In run b19 the
# ECO rounds' delay buffers read 0.131 to 0.153 ns on extracted wires.
set trim_step 0.14
set trim_step_high 0.16

# A group may end this far past the top before a removal is tried
set trim_tolerance 0.02

# Names of the delay buffers that the tree stage inserts, which the trim may
# take out again
set trim_delay_names {^(clock_delay_|eco_.*_clock_delay_|trim_.*_delay_)}

# Clock pin slew at the slow corner above which a net of pix_clk or
# jtag_tck is split: the sign-off's limit is 150 ps at the typical corner,
# where run b09's worst pin read 484 ps against 622 ps at the slow corner
set trim_clock_slew 0.18

# Fieldfare back-end settings

# Twelve threads for every back-end session, which leaves three cores for
# the checks that run beside it. Detailed routing takes most of the run and
# scales with them.
set thread_count 12
# A trial beside other runs may pin another count with FLOW_THREADS; every
# recorded run uses 12, and a run repeats exactly only at the same count.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# Fast corner views. The SRAM's fast Liberty has the same A_DOUT limit written
# in farads as the slow one, so make writes a run-time copy of it too.
set sram_fast_lib $::env(OUT_DIR)/kit/${sram_master}_fast_1p32V_m55C.lib
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_fast_lib]

# Scan chains
set chain_count 8
set lockup_cell sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set test_mode_port test_mode
set shift_clocks {clk pix_clk}
set synchronizer_first_stage {*_sync.stage1_q*}
set snake_row 20.0

# Clock tree. The Liberty's fanout limit of 8 binds the leaves. Repeaters
# every 200 um put 13 buffers of about 0.13 ns each between the core's centre
# and a register in run b12, where 500 um of clock wire costs about 0.05 ns.
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 500

# Root of each region's tree. The tree builder leaves a net alone when its
# driver is one of the builder's own buffers (CTS-0105), so the roots take a
# size outside that list.
set cts_region_buffer sg13g2_buf_4

# Clock gates with this many loads or more get a branch of their own from the
# trunk. The row buffer gates of u_image (448 registers) came 0.42 ns late in
# run b12 on the shared tree. Gates of 64 registers, whose subtrees are a
# level deeper than those of 16 to 44, came 0.14 to 0.3 ns late on the
# gates' shared tree.
set clock_branch_gate_size 64

# Clock balancing after the tree. The wire delay is an estimate for choosing a
# tap, and each round measures again. A buf_4 driving the next adds 0.125 ns
# at the slow corner. The SRAM clock pins lead the median register by
# sram_clock_lead, which adds to the skew: the registers reach 0.14 ns past
# the median, and the tree stage aims at 0.45 ns over all sinks. With leads
# of 0.1 to 0.16 ns hold repair took 1.1% of cell area.
set sram_clock_lead 0.2
set clock_balance_tolerance 0.08
set clock_balance_rounds 3
set clock_move_radius 300.0
set clock_wire_delay 0.0002
set clock_delay_buffer sg13g2_buf_4
set clock_delay_step 0.125
set clock_delay_limit 5
set clock_region_delay_limit 12
set clock_max_fanout 8

# Clock-pin slew limit for the placement estimate at the slow corner, with
# room under the sign-off's 150 ps at the typical corner for routing
set clock_pin_slew_limit 0.12

# Hold repair, at both corners in every mode
set hold_modes {func shift capture bist}
set hold_margin 0.05
set route_hold_margin 0.1
set hold_buffer_percent 8

# Spare cells, one group in each square of spare_pitch microns of free core
set spare_pitch 250.0
set spare_group {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_inv_4
  sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1}

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slew_margin 20
set route_cap_margin 20
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# Finishing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

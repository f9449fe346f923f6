# Fieldfare flow settings

set design_top fieldfare_chip
set thread_count 12
# A trial beside other runs may pin another count with FLOW_THREADS; every
# recorded run uses 12, and a run repeats exactly only at the same count.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set thread_count $::env(FLOW_THREADS)
}

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef

# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, meant in
# farads, which stops the resizer. The flow reads a run-time copy that make
# writes with 0.064 pF, the end of the pin's load tables.
set sram_slow_lib $::env(OUT_DIR)/kit/${sram_master}_slow_1p08V_125C.lib
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_slow_lib]

# Synthesis
set clock_period_ps 8333
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# ABC's delay target for the mapping, in ps: the period less what the mapped
# logic does not see. The scan flop's clock-to-Q (about 0.45 ns at 0.17 ns
# clock slew and a 0.04 pF load) and its setup through the scan multiplexer
# (about 0.25 ns), both from the slow Liberty; the setup uncertainty; OCV,
# 5% of the period (derate 1.05 late and 0.95 early, constraints/clocks.tcl);
# and the SRAM clock pins' lead of up to 0.6 ns over their registers
# (specification, Floorplan), which shortens the paths into the SRAMs.
set abc_flop_overhead_ps 700
set abc_uncertainty_ps 250
set abc_ocv_ps [expr {round(0.05 * $clock_period_ps)}]
set abc_sram_lead_ps 600
set abc_delay_target_ps [expr {$clock_period_ps - $abc_flop_overhead_ps - $abc_uncertainty_ps \
  - $abc_ocv_ps - $abc_sram_lead_ps}]

# Mappings by name: the adder form that Yosys gives its carry-lookahead
# units ($lcu), and ABC's script, where @D@ stands for the delay target.
# Release 1.0's mapping (release10) is Kogge-Stone adders everywhere and the
# platform's abc_area.script, which maps for delay (map -B 0.9, no target)
# and buffers and sizes on the Liberty's 100k wire-load model (-c). The
# others map to the delay target with area recovery and time on the cells'
# own loads. The "_sized" ones then buffer and size in ABC to the target;
# flow/scan.tcl removes ABC's buffers before placement, so only the sizing
# stays. Brent-Kung adders (_bk) and mappings left unsized missed the placed
# timing (specification, Area account). The flow keeps release 1.0's mapping,
# with which the layout closes; area_ks_sized placed as well, but its routed
# design on a smaller core did not close (specification, Floorplan).
set synth_mappings {
  release10     {lcu kogge_stone abc {strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c}}
  area          {lcu kogge_stone abc {strash; dch; map -D @D@; topo; stime -p}}
  area_bk       {lcu brent_kung  abc {strash; dch; map -D @D@; topo; stime -p}}
  area_bk_sized {lcu brent_kung  abc {strash; dch; map -D @D@; topo; buffer -p; upsize -D @D@; dnsize -D @D@; stime -p}}
  area_ks_sized {lcu kogge_stone abc {strash; dch; map -D @D@; topo; buffer -p; upsize -D @D@; dnsize -D @D@; stime -p}}
}
set synth_mapping release10

# Placement repair: setup margin, and whether to repair again after
# legalization. The second repair served the area mapping on the 78-step
# core (trial run g1); release 1.0's placement repairs once with no margin.
set dplace_setup_margin 0.0
set dplace_repeat_repair 0

# Scan
set scan_enable_port scan_en

# Floorplan. The outline is frozen: a core of 79 grid steps of 30.24 um
# (2,388.96 um square), which the specification derives from the cell area
# at RTL freeze grown by cell_area_growth and the target utilization.
set site CoreSite
set target_utilization 0.53
set cell_area_growth 1.20
set core_grid_count 79
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set core_ring_space 40.0
# Gap between each bond pad and its I/O cell. The I/O cell's pad stub is
# 3 um long, and the kit recommends that pad metal leave the passivation
# opening for at least 7 um (Pad.fR): the floorplan bridges the gap with
# metal on Metal2 to TopMetal2, which makes the exit 8 um.
set bondpad_exit 5.0
set macro_halo 20.0
# Space between the two SRAMs of a strip. Abutted, their edge shapes break
# Metal1 spacing (M1.b) and the PWell width between NWells (NW.b1, 1.8 um).
set sram_pair_gap 4.8
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Strips from each core edge inwards: anchor, gap to the previous strip or
# edge, collars from west to east, orientation
set macro_strips {
  {top    0   {u_tmpl0 u_tmpl1} R0}
  {top    120 {u_tmpl2 u_tmpl3} MX}
  {top    20  {u_roi0 u_roi1}   R0}
  {bottom 0   {u_tmpl6 u_tmpl7} MX}
  {bottom 120 {u_tmpl4 u_tmpl5} R0}
}

# Pad ring, in the order of the interface description
set pads_south {clk VDD rst_n test_mode VSS scan_in[0] scan_in[1] IOVDD IOVSS scan_in[2] scan_in[3] VDD scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set pads_east {jtag_trst_n jtag_tck jtag_tdo VSS jtag_tms jtag_tdi IOVDD IOVSS spi_sclk spi_cs_n VDD spi_mosi spi_miso VSS st_match st_error}
set pads_north {st_ready st_busy VDD scan_en scan_out[7] IOVDD IOVSS scan_out[6] scan_out[5] VDD scan_out[4] scan_in[7] VSS scan_in[6] scan_in[5] scan_in[4]}
set pads_west {pix_data[7] pix_data[6] VSS pix_data[5] pix_data[4] IOVDD IOVSS pix_data[3] pix_data[2] VDD pix_data[1] pix_data[0] pix_fval pix_lval VSS pix_clk}

# Power grid. The core ring's VDD and VSS lines are 10 um wide and run
# side by side along the whole core, and its top and bottom sides are on
# TopMetal2, so they stand 5 um apart: the kit's recommended TopMetal2 space
# beside a line wider than 5 um over a run of more than 50 um (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 6.0
set top1_strap {width 6.0 pitch 75.6 offset 37.8}
set top2_strap {width 6.0 pitch 75.6 offset 37.8}
set metal5_strap {width 2.0 pitch 20.0 offset 8.0}
set followpin_width 0.44

# Wire estimates before routing, scaled as the slow corner's extraction
# scales the nominal values
set wire_rc_scale 1.11

# Data slew target of the repairs from the clock tree stage to routing, at
# the slow corner. The routed wires of long nets carry up to 1.4 times the
# capacitance of their global routes, so a driver sized to the Liberty's
# 2.5 ns limit ends far past it once routed (run b19: 3.5 ns into
# tmpl_rd_data, -3.26 ns of setup). Placement leaves it out: its repair took
# 11 minutes with the target and 34 s without.
set data_slew_target 0.8

# Placement. Global placement and the repair of slew, capacitance and fanout
# see func alone, because with all three modes loaded placement took twice as
# long and repair_design buffered the clock nets. The setup repair before
# legalization sees every timed mode.
set gplace_modes {func}
set timed_modes {func capture bist}
set place_density 0.60
set cell_padding 1
set tie_bin 40.0
set tie_fanout 8
set timing_driven 1
set routability_driven 1

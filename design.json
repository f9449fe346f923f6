{
  "top": "fieldfare_chip",
  "files": [
    "rtl/prefix_adder.sv",
    "rtl/rb_adder.sv",
    "rtl/booth_mult.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pix_capture.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/image_path.sv",
    "rtl/refine.sv",
    "rtl/seq_divider.sv",
    "rtl/scorer.sv",
    "rtl/search_ctrl.sv",
    "rtl/tmpl_path.sv",
    "rtl/tmpl_stats.sv",
    "rtl/win_stats.sv",
    "rtl/search_engine.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_collar.sv",
    "rtl/status_hold.sv",
    "rtl/ncc_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/fieldfare_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pix_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "jtag_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fieldfare_tb",
    "files": [
      "tb/fieldfare_tb_pkg.sv",
      "tb/camera.sv",
      "tb/jtag_host.sv",
      "tb/spi_host.sv",
      "tb/sram_512x64_model.sv",
      "tb/status_monitor.sv",
      "tb/fieldfare_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +case=workload",
      "+test=pruned +case=pruned_on,pruned_off",
      "+test=refine +case=r2,r3_x32,r3_y32,r3_rect,r3_angle15",
      "+test=refine +case=c5_both,c5_round",
      "+test=buffers +case=results",
      "+test=results +case=results",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_tmpl3 +fault_addr=77 +fault_bit=12 +fault_stuck=1 +sram_fault2=u_roi0 +fault_addr2=300 +fault_bit2=63 +fault_stuck2=0",
      "+test=reset +case=results",
      "+test=tap",
      "+test=spi10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["N. Besli and R. G. Deshmukh, A 54x54-bit multiplier with a new redundant binary Booth's encoding, sections 3 and 4"]
  }
}

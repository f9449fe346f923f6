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
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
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
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +case=workload +preload=workload/1",
      "+test=pruned +case=pruned_on,pruned_off +preload=pruned_on",
      "+test=refine +case=pruned_late:4,pruned_late,r2+P,r3_y32@16,c5_both,saturate +preload=pruned_late,r2,r3_y32@16,c5_both,saturate",
      "+test=results +case=results@16,r3_x32@16:12,flat:11+P +preload=results@16,flat",
      "+test=buffers +case=r3_angle15@16 +preload=r3_angle15@16~30",
      "+test=reset +case=c5_both +preload=c5_both",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_tmpl3 +fault_addr=123 +fault_bit=7 +fault_stuck=1 +sram_fault2=u_roi0 +fault_addr2=400 +fault_bit2=63 +fault_stuck2=0",
      "+test=spi10,tap",
      "+test=refine +case=c5_round@16,r3_rect:4,r3_rect:10,r3_rect:14 +preload=c5_round@16,r3_rect",
      "+test=pruned +case=pruned_near +preload=pruned_near",
      "+test=roi_commit +case=saturate +preload=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "N. Besli and R. G. Deshmukh, A 54x54-bit multiplier with a new redundant binary Booth's encoding, sections 3 and 4"
    ]
  }
}

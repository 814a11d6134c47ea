{
  "top": "zsm",
  "files": [
    "rtl/zsm_pkg.sv",
    "rtl/zsm_sync2.sv",
    "rtl/zsm_reset_sync.sv",
    "rtl/zsm_clock_gate.sv",
    "rtl/zsm_sram_1p_256x16.sv",
    "rtl/zsm_sram_1p_64x64.sv",
    "rtl/zsm_sram_2p_256x32.sv",
    "rtl/zsm_sram_2p_512x16.sv",
    "rtl/zsm_sram_2p_512x32.sv",
    "rtl/zsm_apb.sv",
    "rtl/zsm_bridge.sv",
    "rtl/zsm_reg_channel.sv",
    "rtl/zsm_regs.sv",
    "rtl/zsm_ingress.sv",
    "rtl/zsm_nco.sv",
    "rtl/zsm_cordic_stage.sv",
    "rtl/zsm_mixer.sv",
    "rtl/zsm_cic.sv",
    "rtl/zsm_halfband.sv",
    "rtl/zsm_cfir.sv",
    "rtl/zsm_sequencer.sv",
    "rtl/zsm_fbuf.sv",
    "rtl/zsm_channel.sv",
    "rtl/zsm_window.sv",
    "rtl/zsm_sched.sv",
    "rtl/zsm_fft_butterfly.sv",
    "rtl/zsm_fft_delay.sv",
    "rtl/zsm_fft_rotator.sv",
    "rtl/zsm_fft_rotator45.sv",
    "rtl/zsm_fft_twiddle.sv",
    "rtl/zsm_fft.sv",
    "rtl/zsm_power.sv",
    "rtl/zsm_readout.sv",
    "rtl/zsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsm_tb",
    "files": [
      "tb/zsm_tb_antenna.sv",
      "tb/zsm_tb_apb.sv",
      "tb/zsm_tb_trace.sv",
      "tb/zsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=decim",
      "+test=retune",
      "+test=overrange",
      "+test=stall,stall2",
      "+test=stall4",
      "+test=regs",
      "+test=window",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=restart,reenable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zsm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/zsm.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

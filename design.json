{
  "top": "skiff_baq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_port.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/adc_rx.sv",
    "rtl/input_ring.sv",
    "rtl/cmul.sv",
    "rtl/butterfly.sv",
    "rtl/fft_ctrl.sv",
    "rtl/bank_array.sv",
    "rtl/twiddle_table.sv",
    "rtl/replica_store.sv",
    "rtl/baq_stats.sv",
    "rtl/baq_coder.sv",
    "rtl/out_buffer.sv",
    "rtl/link_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/skiff_core.sv",
    "rtl/skiff_baq.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 166.67,
      "target_ns": 166.67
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
    "top": "skiff_baq_tb",
    "files": [
      "tb/skiff_baq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=stats",
      "+test=lines",
      "+test=refusals",
      "+test=overrun",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=tap",
      "+test=bist_meet",
      "+test=scale",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skiff_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

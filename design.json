{
  "top": "lupine_chip",
  "files": [
    "rtl/lupine_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/data_clock_gate.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_512x32.sv",
    "rtl/rmii_rx.sv",
    "rtl/seg_decoder.sv",
    "rtl/hold_buffer.sv",
    "rtl/sample_writer.sv",
    "rtl/rmii_tx.sv",
    "rtl/frame_encoder.sv",
    "rtl/host_in.sv",
    "rtl/host_out.sv",
    "rtl/cfg_regs.sv",
    "rtl/mbist.sv",
    "rtl/clk_rst_ctrl.sv",
    "rtl/lupine.sv",
    "rtl/lupine_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "REF_CLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "HOST_CLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lupine_tb",
    "files": [
      "tb/lupine_model.sv",
      "tb/lupine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,runt_preamble,tx_gap_reset,host_out_turn",
      "+test=swap",
      "+test=errors",
      "+test=overflow",
      "+test=bist",
      "+test=softreset",
      "+test=resets",
      "+test=registers",
      "+test=swap,tx_gap_reset +seed=2",
      "+test=errors,host_out_turn +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lupine_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ofdmrx_chip",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_inv.sv",
    "rtl/clk_mux_test.sv",
    "rtl/deint.sv",
    "rtl/dp_packet.sv",
    "rtl/eq_demap.sv",
    "rtl/fe_blank.sv",
    "rtl/fe_timing.sv",
    "rtl/fft128.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_delay_ff.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_feed.sv",
    "rtl/fft_output_stage.sv",
    "rtl/fft_rot8.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hdr_parse.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mem_arb.sv",
    "rtl/ofdmrx_chip.sv",
    "rtl/ofdmrx_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pass_sched.sv",
    "rtl/ready_queue.sv",
    "rtl/reenc.sv",
    "rtl/rst_sync.sv",
    "rtl/scan_out_mux.sv",
    "rtl/smp_rx.sv",
    "rtl/smp_wb.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_dec.sv",
    "rtl/vit_metric_bank.sv",
    "rtl/vit_traceback.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "core_clk_i",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "smp_clk_i",
      "period_ns": 187.5,
      "target_ns": 187.5
    },
    {
      "port": "host_clk_i",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n_i",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n_i",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofdmrx_tb",
    "files": [
      "tb/ofdmrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=opt2_low",
      "+test=opt1_mix",
      "+test=core_reset",
      "+test=host_reset",
      "+test=bist_packet",
      "+test=regs",
      "+test=low_snr",
      "+test=decoder_edges",
      "+test=release_window",
      "+test=strong_frames",
      "+test=steady_impulses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofdmrx/rx.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
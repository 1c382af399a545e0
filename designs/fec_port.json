{
  "top": "fec_port",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/gated_register.sv",
    "rtl/common/sram_128x64_1r1w.sv",
    "rtl/common/sync_cell.sv",
    "rtl/port/prbs_seeds_pkg.sv",
    "rtl/port/fec_port.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/prbs_check.sv",
    "rtl/port/prbs_gen.sv",
    "rtl/port/rx_am_lock.sv",
    "rtl/port/rx_deinterleave.sv",
    "rtl/port/rx_deskew.sv",
    "rtl/port/rx_deskew_control.sv",
    "rtl/port/rx_lane_order.sv",
    "rtl/port/rx_period.sv",
    "rtl/port/rx_transcoder.sv",
    "rtl/port/tx_am_compactor.sv",
    "rtl/port/tx_gearbox.sv",
    "rtl/port/tx_lane_map.sv",
    "rtl/port/tx_transcoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crozon_fec_tb",
    "files": [
      "rtl/common/sram_256x64_1rw.sv",
      "rtl/top/cfg_decoder.sv",
      "rtl/top/crozon_fec.sv",
      "rtl/top/err_accumulators.sv",
      "rtl/top/err_counters.sv",
      "rtl/top/err_flush.sv",
      "rtl/top/lane_xbar_rx.sv",
      "rtl/top/lane_xbar_tx.sv",
      "rtl/top/reg_chain.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/sys_loopback.sv",
      "rtl/top/top_regs.sv",
      "tb/fec_tb_pkg.sv",
      "tb/cfg_driver.sv",
      "tb/pcs_source.sv",
      "tb/tx_scoreboard.sv",
      "tb/rs_encoder_model.sv",
      "tb/rs_decoder_model.sv",
      "tb/lane_channel.sv",
      "tb/tx_lane_checker.sv",
      "tb/pcs_sink.sv",
      "tb/crozon_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_macro",
      "+test=reset_port +enc_latency=1 +dec_latency=1 +codec_gaps",
      "+test=reset_port +enc_latency=160 +dec_latency=400 +codec_gaps",
      "+test=framing",
      "+test=fec_errors",
      "+test=skew_xbar",
      "+test=prbs",
      "+test=counters",
      "+test=golden",
      "+test=markers",
      "+test=status_snapshot"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": "model/datapath.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_port/settings.tcl",
    "sdc": [
      "constraints/fec_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pcs_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

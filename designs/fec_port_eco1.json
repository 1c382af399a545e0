{
  "top": "fec_port",
  "files": [
    "build/eco1/rtl/common/clock_mux.sv",
    "build/eco1/rtl/common/sram_128x64_1r1w.sv",
    "build/eco1/rtl/common/sync_cell.sv",
    "build/eco1/rtl/port/prbs_seeds_pkg.sv",
    "build/eco1/rtl/port/fec_port.sv",
    "build/eco1/rtl/port/port_regs.sv",
    "build/eco1/rtl/port/prbs_check.sv",
    "build/eco1/rtl/port/prbs_gen.sv",
    "build/eco1/rtl/port/rx_am_lock.sv",
    "build/eco1/rtl/port/rx_deinterleave.sv",
    "build/eco1/rtl/port/rx_deskew.sv",
    "build/eco1/rtl/port/rx_deskew_control.sv",
    "build/eco1/rtl/port/rx_lane_order.sv",
    "build/eco1/rtl/port/rx_period.sv",
    "build/eco1/rtl/port/rx_transcoder.sv",
    "build/eco1/rtl/port/tx_am_compactor.sv",
    "build/eco1/rtl/port/tx_gearbox.sv",
    "build/eco1/rtl/port/tx_lane_map.sv",
    "build/eco1/rtl/port/tx_transcoder.sv"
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
      "build/eco1/rtl/common/sram_256x64_1rw.sv",
      "build/eco1/rtl/top/cfg_decoder.sv",
      "build/eco1/rtl/top/crozon_fec.sv",
      "build/eco1/rtl/top/err_accumulators.sv",
      "build/eco1/rtl/top/err_counters.sv",
      "build/eco1/rtl/top/err_flush.sv",
      "build/eco1/rtl/top/lane_xbar_rx.sv",
      "build/eco1/rtl/top/lane_xbar_tx.sv",
      "build/eco1/rtl/top/reg_chain.sv",
      "build/eco1/rtl/top/reset_sync.sv",
      "build/eco1/rtl/top/sys_loopback.sv",
      "build/eco1/rtl/top/top_regs.sv",
      "build/eco1/tb/fec_tb_pkg.sv",
      "build/eco1/tb/cfg_driver.sv",
      "build/eco1/tb/pcs_source.sv",
      "build/eco1/tb/tx_scoreboard.sv",
      "build/eco1/tb/rs_encoder_model.sv",
      "build/eco1/tb/rs_decoder_model.sv",
      "build/eco1/tb/lane_channel.sv",
      "build/eco1/tb/tx_lane_checker.sv",
      "build/eco1/tb/pcs_sink.sv",
      "build/eco1/tb/crozon_fec_tb.sv"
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

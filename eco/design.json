{
  "top": "alnwick_demod",
  "files": [
    "build/flow/eco_src/rtl/demod_pkg.sv",
    "build/flow/eco_src/rtl/alnwick_demod.sv",
    "build/flow/eco_src/rtl/clock_buf.sv",
    "build/flow/eco_src/rtl/clock_gate.sv",
    "build/flow/eco_src/rtl/clock_mux.sv",
    "build/flow/eco_src/rtl/cordic.sv",
    "build/flow/eco_src/rtl/ctrl.sv",
    "build/flow/eco_src/rtl/ctrl_counter.sv",
    "build/flow/eco_src/rtl/ctrl_scheduler.sv",
    "build/flow/eco_src/rtl/ctrl_timestamp.sv",
    "build/flow/eco_src/rtl/dec_crc16.sv",
    "build/flow/eco_src/rtl/dec_hamming.sv",
    "build/flow/eco_src/rtl/dec_record_writer.sv",
    "build/flow/eco_src/rtl/dechirp.sv",
    "build/flow/eco_src/rtl/dechirp_lane.sv",
    "build/flow/eco_src/rtl/dechirp_mixer.sv",
    "build/flow/eco_src/rtl/decoder.sv",
    "build/flow/eco_src/rtl/demapper.sv",
    "build/flow/eco_src/rtl/demod_core.sv",
    "build/flow/eco_src/rtl/det_track.sv",
    "build/flow/eco_src/rtl/fft_butterfly.sv",
    "build/flow/eco_src/rtl/fft_engine.sv",
    "build/flow/eco_src/rtl/fft_maxima.sv",
    "build/flow/eco_src/rtl/fft_twiddle.sv",
    "build/flow/eco_src/rtl/host_fifo.sv",
    "build/flow/eco_src/rtl/host_tx.sv",
    "build/flow/eco_src/rtl/mbist.sv",
    "build/flow/eco_src/rtl/mbist_collar.sv",
    "build/flow/eco_src/rtl/reset_ctrl.sv",
    "build/flow/eco_src/rtl/reset_mux.sv",
    "build/flow/eco_src/rtl/reset_sync.sv",
    "build/flow/eco_src/rtl/scan_tail.sv",
    "build/flow/eco_src/rtl/smp_buffer.sv",
    "build/flow/eco_src/rtl/smp_rx.sv",
    "build/flow/eco_src/rtl/smp_rx_event.sv",
    "build/flow/eco_src/rtl/smp_rx_fifo.sv",
    "build/flow/eco_src/rtl/smp_rx_parser.sv",
    "build/flow/eco_src/rtl/sram_256x32.sv",
    "build/flow/eco_src/rtl/sram_512x64.sv",
    "build/flow/eco_src/rtl/sram_64x64.sv",
    "build/flow/eco_src/rtl/synchronizer.sv",
    "build/flow/eco_src/rtl/tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alnwick_demod_tb",
    "files": [
      "build/flow/eco_src/tb/bench_log_pkg.sv",
      "build/flow/eco_src/tb/demod_case_pkg.sv",
      "build/flow/eco_src/tb/link_driver.sv",
      "build/flow/eco_src/tb/host_monitor.sv",
      "build/flow/eco_src/tb/tap_driver.sv",
      "build/flow/eco_src/tb/alnwick_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode_sf7_sf8",
      "+test=decode_sf9_sf10",
      "+test=back_to_back",
      "+test=in_flight",
      "+test=registers",
      "+test=framing",
      "+test=resets",
      "+test=backpressure",
      "+test=bist",
      "+test=queue_overflow",
      "+test=read_burst"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

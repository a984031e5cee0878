{
  "top": "alnwick_demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/alnwick_demod.sv",
    "rtl/boundary_clock_cell.sv",
    "rtl/boundary_input_cell.sv",
    "rtl/boundary_mux.sv",
    "rtl/boundary_output_cell.sv",
    "rtl/clock_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cordic.sv",
    "rtl/ctrl.sv",
    "rtl/ctrl_counter.sv",
    "rtl/ctrl_scheduler.sv",
    "rtl/ctrl_timestamp.sv",
    "rtl/dec_crc16.sv",
    "rtl/dec_hamming.sv",
    "rtl/dec_record_writer.sv",
    "rtl/dechirp.sv",
    "rtl/dechirp_lane.sv",
    "rtl/dechirp_mixer.sv",
    "rtl/decoder.sv",
    "rtl/demapper.sv",
    "rtl/demod_core.sv",
    "rtl/det_track.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_maxima.sv",
    "rtl/fft_twiddle.sv",
    "rtl/host_fifo.sv",
    "rtl/host_tx.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_tail.sv",
    "rtl/scan_out_mux.sv",
    "rtl/smp_buffer.sv",
    "rtl/smp_rx.sv",
    "rtl/smp_rx_event.sv",
    "rtl/smp_rx_fifo.sv",
    "rtl/smp_rx_parser.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/synchronizer.sv",
    "rtl/tap.sv"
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
      "tb/bench_log_pkg.sv",
      "tb/demod_case_pkg.sv",
      "tb/link_driver.sv",
      "tb/host_monitor.sv",
      "tb/tap_driver.sv",
      "tb/alnwick_demod_tb.sv"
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
      "+test=registers,stale_skip_count,stale_far_behind",
      "+test=framing",
      "+test=resets",
      "+test=backpressure",
      "+test=bist,bist_reset",
      "+test=queue_overflow,read_burst,drop_count_limit",
      "+test=boundary_sample,boundary_extest,boundary_reset,boundary_exit"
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

{
  "top": "pulse_compressor",
  "files": [
    "rtl/chain_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/link_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/status_collector.sv",
    "rtl/control_registers.sv",
    "rtl/packet_parser.sv",
    "rtl/framer.sv",
    "rtl/twiddle_table.sv",
    "rtl/rotator_quarter.sv",
    "rtl/rotator_w8.sv",
    "rtl/rotator_twiddle.sv",
    "rtl/fft_flop_delay.sv",
    "rtl/fft_sram_delay.sv",
    "rtl/fft_butterfly_stage.sv",
    "rtl/fft_forward.sv",
    "rtl/fft_inverse.sv",
    "rtl/spectrum_multiplier.sv",
    "rtl/write_packer.sv",
    "rtl/lane_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_port.sv",
    "rtl/buffer_handover.sv",
    "rtl/trace_store.sv",
    "rtl/pulse_compressor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.524,
      "target_ns": 9.524
    },
    {
      "port": "clk_acq",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pulse_compressor_tb",
    "files": [
      "tb/pulse_compressor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_rate",
      "+test=stalls +seed=1 +scale=3",
      "+test=stalls +seed=2 +scale=2",
      "+test=slow_reader",
      "+test=chirp_reload",
      "+test=core_reset",
      "+test=link_reset",
      "+test=malformed",
      "+test=late_capture +scale=1",
      "+test=conflicts",
      "+test=chirp_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pulse_compressor_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Seth and Srinivasan, VLSI Implementation of 2-D DWT/IDWT Cores using 9/7-tap filter banks based on the Non-expansive Symmetric Extension Scheme, section II"
    ]
  }
}
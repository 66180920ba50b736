{
  "top": "pulse_compressor",
  "files": [
    "build/pulse_compressor_1_1/src/rtl/chain_pkg.sv",
    "build/pulse_compressor_1_1/src/rtl/clock_gate.sv",
    "build/pulse_compressor_1_1/src/rtl/sync_2ff.sv",
    "build/pulse_compressor_1_1/src/rtl/reset_sync.sv",
    "build/pulse_compressor_1_1/src/rtl/sram_1024x64.sv",
    "build/pulse_compressor_1_1/src/rtl/sram_64x64.sv",
    "build/pulse_compressor_1_1/src/rtl/sram_256x32.sv",
    "build/pulse_compressor_1_1/src/rtl/async_fifo.sv",
    "build/pulse_compressor_1_1/src/rtl/link_receiver.sv",
    "build/pulse_compressor_1_1/src/rtl/status_sender.sv",
    "build/pulse_compressor_1_1/src/rtl/status_collector.sv",
    "build/pulse_compressor_1_1/src/rtl/control_registers.sv",
    "build/pulse_compressor_1_1/src/rtl/packet_parser.sv",
    "build/pulse_compressor_1_1/src/rtl/framer.sv",
    "build/pulse_compressor_1_1/src/rtl/twiddle_table.sv",
    "build/pulse_compressor_1_1/src/rtl/rotator_quarter.sv",
    "build/pulse_compressor_1_1/src/rtl/rotator_w8.sv",
    "build/pulse_compressor_1_1/src/rtl/rotator_twiddle.sv",
    "build/pulse_compressor_1_1/src/rtl/fft_flop_delay.sv",
    "build/pulse_compressor_1_1/src/rtl/fft_sram_delay.sv",
    "build/pulse_compressor_1_1/src/rtl/fft_butterfly_stage.sv",
    "build/pulse_compressor_1_1/src/rtl/fft_forward.sv",
    "build/pulse_compressor_1_1/src/rtl/fft_inverse.sv",
    "build/pulse_compressor_1_1/src/rtl/spectrum_multiplier.sv",
    "build/pulse_compressor_1_1/src/rtl/write_packer.sv",
    "build/pulse_compressor_1_1/src/rtl/lane_queue.sv",
    "build/pulse_compressor_1_1/src/rtl/bank_arbiter.sv",
    "build/pulse_compressor_1_1/src/rtl/bank_port.sv",
    "build/pulse_compressor_1_1/src/rtl/buffer_handover.sv",
    "build/pulse_compressor_1_1/src/rtl/trace_store.sv",
    "build/pulse_compressor_1_1/src/rtl/pulse_compressor.sv"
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
      "build/pulse_compressor_1_1/src/tb/pulse_compressor_tb.sv"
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

{
  "top": "prach_slice",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_sram_256x64.sv",
    "rtl/prach_sram_128x64.sv",
    "rtl/prach_slice_input.sv",
    "rtl/prach_spectrum_bank.sv",
    "rtl/prach_lag_window.sv",
    "rtl/prach_lag_lane.sv",
    "rtl/prach_lag_store.sv",
    "rtl/prach_slice_control.sv",
    "rtl/prach_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/prach_twiddle_rom.sv",
      "rtl/prach_twiddle.sv",
      "rtl/prach_gather.sv",
      "rtl/prach_rotator_lane.sv",
      "rtl/prach_normalizer.sv",
      "rtl/prach_power_store.sv",
      "rtl/prach_peak_pair.sv",
      "rtl/prach_report_queue.sv",
      "rtl/prach_combiner.sv",
      "rtl/prach_sync.sv",
      "rtl/prach_reset_sync.sv",
      "rtl/prach_skid_stage.sv",
      "rtl/prach_pipe_stage.sv",
      "rtl/prach_fft_stage.sv",
      "rtl/prach_port_gate.sv",
      "rtl/prach_ahb_regs.sv",
      "rtl/prach_config_cdc.sv",
      "rtl/prach_occasion_sequencer.sv",
      "rtl/prach_tone_generator.sv",
      "rtl/prach_top.sv",
      "tb/prach_tb_ahb_master.sv",
      "tb/prach_tb_fft_source.sv",
      "tb/prach_tb_report_sink.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=levels",
      "+test=roots_u",
      "+test=zero",
      "+test=strong",
      "+test=dump",
      "+test=backpressure",
      "+test=order",
      "+test=handoff",
      "+test=ahb",
      "+test=resets",
      "+test=skew_reset"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_slice/config.mk",
    "sdc": [
      "constraints/prach_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "cgh",
  "files": [
    "rtl/cgh_tables_pkg.sv",
    "rtl/cgh_sync_bit.sv",
    "rtl/cgh_config_sync.sv",
    "rtl/cgh_column_control.sv",
    "rtl/cgh_fft_track.sv",
    "rtl/cgh_fft_butterfly.sv",
    "rtl/cgh_clock_gate.sv",
    "rtl/cgh_regfile_64x64.sv",
    "rtl/cgh_sample_delay_ram.sv",
    "rtl/cgh_fft_delay_256.sv",
    "rtl/cgh_regfile_128x64.sv",
    "rtl/cgh_fft_delay_512.sv",
    "rtl/cgh_fft_twiddle.sv",
    "rtl/cgh_sample_delay.sv",
    "rtl/cgh_fft.sv",
    "rtl/cgh_send_queue.sv",
    "rtl/cgh_field_reader.sv",
    "rtl/cgh_field_writer.sv",
    "rtl/cgh_sram_256x256.sv",
    "rtl/cgh_stripe_buffer.sv",
    "rtl/cgh_threshold.sv",
    "rtl/cgh_corner_turn.sv",
    "rtl/cgh_phase_randomizer.sv",
    "rtl/cgh_registers.sv",
    "rtl/cgh_reset_sync.sv",
    "rtl/cgh_row_shift.sv",
    "rtl/cgh_tap.sv",
    "rtl/cgh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgh_tb",
    "files": [
      "tb/cgh_tb_pkg.sv",
      "tb/cgh_tb_stream.sv",
      "tb/cgh_tb_feedthrough.sv",
      "tb/cgh_tb_memory.sv",
      "tb/cgh_tb_cfg.sv",
      "tb/cgh_tb_holo.sv",
      "tb/cgh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=ctw_guard +seed=5",
      "+test=malformed +seed=6",
      "+test=seed_race +seed=7",
      "+test=slow_core +seed=8 +core_ns=20.0",
      "+test=reset_stream +seed=9",
      "+test=pass_phase +seed=10",
      "+test=page_guard +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cgh_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "rtl/macros/fakeram7_256x256.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/macros/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cgh_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": 524288
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mbf_tile",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_sync.sv",
    "rtl/mbf_reset_sync.sv",
    "rtl/mbf_bank_ram.sv",
    "rtl/mbf_tap_gen.sv",
    "rtl/mbf_write_buffer.sv",
    "rtl/mbf_spare_arbiter.sv",
    "rtl/mbf_bank.sv",
    "rtl/mbf_request_pass.sv",
    "rtl/mbf_sample_memory.sv",
    "rtl/mbf_sample_capture.sv",
    "rtl/mbf_sample_transfer.sv",
    "rtl/mbf_apb_regs.sv",
    "rtl/mbf_commit_core.sv",
    "rtl/mbf_miss_counters.sv",
    "rtl/mbf_lane.sv",
    "rtl/mbf_beam_acc.sv",
    "rtl/mbf_output_stage.sv",
    "rtl/mbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_smp",
      "period_ns": 57.136,
      "target_ns": 57.136
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbf_tile_tb",
    "files": [
      "tb/mbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steer_lines",
      "+test=spare_parity",
      "+test=spare_overload",
      "+test=range_ends",
      "+test=enables",
      "+test=apb_map",
      "+test=core_reset",
      "+test=smp_reset",
      "+test=apb_reset",
      "+test=core_reset_read",
      "+test=phase_shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mbf_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beams_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dtt_sector",
  "files": [
    "rtl/dtt_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/decision.sv",
    "rtl/frame_ctrl.sv",
    "rtl/hist_ram.sv",
    "rtl/hist_scan.sv",
    "rtl/hist_update.sv",
    "rtl/isqrt.sv",
    "rtl/pair_array.sv",
    "rtl/pair_count.sv",
    "rtl/pair_ring.sv",
    "rtl/pair_seq.sv",
    "rtl/pair_tester.sv",
    "rtl/pair_trig_rom.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_ram.sv",
    "rtl/track_xbar.sv",
    "rtl/trk_lane.sv",
    "rtl/window_max.sv",
    "rtl/window_sum.sv",
    "rtl/dtt_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.756,
      "target_ns": 0.756
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtt_sector_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/dtt_sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=frame34",
      "+test=counts",
      "+test=hist",
      "+test=framing",
      "+test=commit",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=vertex",
      "+test=bounds",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dtt_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_tests_per_crossing",
    "claimed": 330
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dtt_sector",
  "files": [
    "build/lp/src/rtl/dtt_pkg.sv",
    "build/lp/src/rtl/apb_regs.sv",
    "build/lp/src/rtl/carry_save_multiplier.sv",
    "build/lp/src/rtl/cfg_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/decision.sv",
    "build/lp/src/rtl/frame_ctrl.sv",
    "build/lp/src/rtl/hist_ram.sv",
    "build/lp/src/rtl/hist_scan.sv",
    "build/lp/src/rtl/hist_update.sv",
    "build/lp/src/rtl/isqrt.sv",
    "build/lp/src/rtl/pair_array.sv",
    "build/lp/src/rtl/pair_count.sv",
    "build/lp/src/rtl/pair_ring.sv",
    "build/lp/src/rtl/pair_seq.sv",
    "build/lp/src/rtl/pair_tester.sv",
    "build/lp/src/rtl/pair_trig_rom.sv",
    "build/lp/src/rtl/port_clock_gate.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/track_ram.sv",
    "build/lp/src/rtl/track_xbar.sv",
    "build/lp/src/rtl/trk_lane.sv",
    "build/lp/src/rtl/window_max.sv",
    "build/lp/src/rtl/window_sum.sv",
    "build/lp/src/rtl/dtt_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.734,
      "target_ns": 0.734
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
      "build/lp/src/tb/apb_master.sv",
      "build/lp/src/tb/dtt_sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=../../build/eco/cases/workload34",
      "+test=counts",
      "+test=hist",
      "+test=framing",
      "+test=commit",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=vertex",
      "+test=bounds",
      "+test=random",
      "+test=metal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/dtt_model.py",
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
    "claimed": 340
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

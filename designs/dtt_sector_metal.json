{
  "top": "dtt_sector",
  "files": [
    "build/metal/src/rtl/dtt_pkg.sv",
    "build/metal/src/rtl/apb_regs.sv",
    "build/metal/src/rtl/carry_save_multiplier.sv",
    "build/metal/src/rtl/cfg_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/decision.sv",
    "build/metal/src/rtl/frame_ctrl.sv",
    "build/metal/src/rtl/hist_ram.sv",
    "build/metal/src/rtl/hist_scan.sv",
    "build/metal/src/rtl/hist_update.sv",
    "build/metal/src/rtl/isqrt.sv",
    "build/metal/src/rtl/pair_array.sv",
    "build/metal/src/rtl/pair_count.sv",
    "build/metal/src/rtl/pair_ring.sv",
    "build/metal/src/rtl/pair_seq.sv",
    "build/metal/src/rtl/pair_tester.sv",
    "build/metal/src/rtl/pair_trig_rom.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/track_ram.sv",
    "build/metal/src/rtl/track_xbar.sv",
    "build/metal/src/rtl/trk_lane.sv",
    "build/metal/src/rtl/window_max.sv",
    "build/metal/src/rtl/window_sum.sv",
    "build/metal/src/rtl/dtt_sector.sv"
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
      "build/metal/src/tb/apb_master.sv",
      "build/metal/src/tb/dtt_sector_tb.sv"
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
  "model": "build/metal/src/model/dtt_model.py",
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

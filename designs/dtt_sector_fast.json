{
  "top": "dtt_sector",
  "files": [
    "build/fast/src/rtl/dtt_pkg.sv",
    "build/fast/src/rtl/apb_regs.sv",
    "build/fast/src/rtl/carry_save_multiplier.sv",
    "build/fast/src/rtl/cfg_sync.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/decision.sv",
    "build/fast/src/rtl/frame_ctrl.sv",
    "build/fast/src/rtl/hist_ram.sv",
    "build/fast/src/rtl/hist_scan.sv",
    "build/fast/src/rtl/hist_update.sv",
    "build/fast/src/rtl/isqrt.sv",
    "build/fast/src/rtl/pair_array.sv",
    "build/fast/src/rtl/pair_count.sv",
    "build/fast/src/rtl/pair_ring.sv",
    "build/fast/src/rtl/pair_seq.sv",
    "build/fast/src/rtl/pair_tester.sv",
    "build/fast/src/rtl/pair_trig_rom.sv",
    "build/fast/src/rtl/port_clock_gate.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/track_ram.sv",
    "build/fast/src/rtl/track_xbar.sv",
    "build/fast/src/rtl/trk_lane.sv",
    "build/fast/src/rtl/window_max.sv",
    "build/fast/src/rtl/window_sum.sv",
    "build/fast/src/rtl/dtt_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.712,
      "target_ns": 0.712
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
      "build/fast/src/tb/apb_master.sv",
      "build/fast/src/tb/dtt_sector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/fast/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=../../build/fast/cases/workload35",
      "+test=fast_framing",
      "+test=fast_reset",
      "+test=../../build/fast/cases/retimed/counts",
      "+test=../../build/fast/cases/retimed/hist",
      "+test=../../build/fast/cases/retimed/commit",
      "+test=../../build/fast/cases/retimed/reset_apb",
      "+test=../../build/fast/cases/retimed/reset_both",
      "+test=../../build/fast/cases/retimed/vertex",
      "+test=../../build/fast/cases/retimed/bounds",
      "+test=../../build/fast/cases/retimed/random",
      "+test=../../build/fast/cases/retimed/metal"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/model/dtt_model.py",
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
    "claimed": 350
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

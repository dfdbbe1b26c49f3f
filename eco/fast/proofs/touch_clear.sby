[tasks]
prove default
pdr target
plain target
cover
early target

[options]
prove: mode prove
prove: depth 2
pdr: mode prove
plain: mode prove
plain: depth 20
cover: mode cover
cover: depth 100
early: mode bmc
early: depth 100
multiclock on

[engines]
prove: smtbmc yices
pdr: abc pdr
plain: smtbmc yices
cover: smtbmc yices
early: smtbmc yices

[script]
~early: read_slang dtt_pkg.sv frame_ctrl.sv trk_lane.sv hist_update.sv hist_scan.sv clock_gate.sv isqrt.sv touch_clear_models.sv touch_clear_top.sv --top touch_clear_top
early: read_slang dtt_pkg.sv frame_ctrl.sv trk_lane.sv hist_update.sv early_snapshot/hist_scan.sv clock_gate.sv isqrt.sv touch_clear_models.sv touch_clear_top.sv --top touch_clear_top
prep -top touch_clear_top
target: chformal -assert -remove touch_clear_top/frame_* touch_clear_top/lane_gate_* touch_clear_top/scan_* touch_clear_top/bank_*

[files]
build/fast/src/rtl/dtt_pkg.sv
build/fast/src/rtl/frame_ctrl.sv
build/fast/src/rtl/trk_lane.sv
build/fast/src/rtl/hist_update.sv
~early: build/fast/src/rtl/hist_scan.sv
early: early_snapshot/hist_scan.sv build/fast_proof/early_snapshot/hist_scan.sv
build/fast/src/rtl/clock_gate.sv
build/fast/src/rtl/isqrt.sv
eco/fast/proofs/touch_clear_models.sv
eco/fast/proofs/touch_clear_top.sv

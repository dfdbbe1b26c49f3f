include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml", "signoff/dtt_sector_macros.toml"]
design = "designs/dtt_sector_metal.json"
patience = 3

# The metal revision's RTL, bench and model are the frozen ones with the
# patches of eco/veto and eco/metal applied, in build/metal/src.
[files]
synth = "build/metal/synth/dtt_sector.v"
def = "build/metal/layout/results/asap7/dtt_sector/metal/6_final.def"
gds = "build/metal/layout/results/asap7/dtt_sector/metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "734", CLK_UNCERTAINTY_PERIOD_PS = "756" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload34"

# clk at the ECO period, with the base's uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.734
uncertainty_ns = [0.008, 0.0227]

# The fix connects spare cells of the spare revision in the metal and via
# layers alone: every cell, fill included, keeps its master and place, and
# the power layers above the signal routing keep their shapes.
[frozen]
start = "build/metal/start/dtt_sector.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only fix from spare cells: the base layers, the tree and the power straps on M8 and M9 stay as they are"

# throughput and latency in frames of 34 clocks
[[goal]]
figure = "bench_pair_tests_per_crossing"
min = 340                         # 10 testers x 34 clocks, in the workload run

[[goal]]
figure = "bench_max_decision_latency"
max = 53                          # clocks after the crossing's last track word

[[goal]]
figure = "period_clk_ns"
max = 0.734

# no cell added, removed, resized or moved by the fix
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

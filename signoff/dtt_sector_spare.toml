include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml", "signoff/dtt_sector_macros.toml"]
design = "designs/dtt_sector_veto.json"
patience = 3

# The spare revision has the veto revision's function, RTL, bench and model,
# in build/veto/src.
[files]
synth = "build/veto/synth/dtt_sector.v"
def = "build/spare/layout/results/asap7/dtt_sector/spare/6_final.def"
gds = "build/spare/layout/results/asap7/dtt_sector/spare/6_final.gds"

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

# The stage adds spare groups in fill sites of the veto revision's routed
# database and moves no other cell; the frozen placement leaves fill cells
# out. The spare flip-flops are new sinks on ungated leaf nets of the tree.
[frozen]
start = "build/spare/start/dtt_sector.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_SDFHx1_*"]
reason = "each spare flip-flop is a new sink on an ungated clk leaf, whose buffers stay as built"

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

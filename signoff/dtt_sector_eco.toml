include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml", "signoff/dtt_sector_macros.toml"]
design = "designs/dtt_sector_eco.json"
patience = 3

[files]
synth = "build/dtt_sector/synth/dtt_sector.v"
def = "build/eco/layout/results/asap7/dtt_sector/eco/6_final.def"
gds = "build/eco/layout/results/asap7/dtt_sector/eco/6_final.gds"

# The functional constraints read the clk period from CLK_PERIOD_PS, and the
# period that sets the setup uncertainty from CLK_UNCERTAINTY_PERIOD_PS.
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

# The ECO rounds resize, swap and add cells and move them on the base's
# routed database. Its logic, ports, pins, outline and clock tree stay.
[frozen]
start = "build/eco/start/dtt_sector.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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

# Cells touched over all rounds, at most 6% of the placed cells. A cell both
# resized and moved counts twice here, so the bound is a little stricter than
# the specification's. eco-count gives the exact share, each cell once.
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.06

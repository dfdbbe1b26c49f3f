include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml"]
design = "designs/dtt_sector_lp.json"
patience = 3

# The lp revision's RTL, bench and model are the frozen ones with the patches
# of eco/veto, eco/metal and eco/lp applied, in build/lp/src. Its database is
# the one with spare cells.
[files]
synth = "build/lp/synth/dtt_sector.v"
def = "build/lp/spare/layout/results/asap7/dtt_sector/spare/6_final.def"
gds = "build/lp/spare/layout/results/asap7/dtt_sector/spare/6_final.gds"

# Read data are unknown after an rclk edge without a read, as in the kit's
# model of the register files.
[[macro]]
name = "fakeregfile_32x46"
model = ["build/lp/src/rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/lp/src/rtl/models/fakeregfile_64x64.v"]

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

# The stepping is placed and routed again on the released floorplan, so only
# the block's boundary is held to the base revision's database.
[frozen]
start = "build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a new full-mask stepping on the released floorplan: its boundary is the base revision's"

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

# power on the 34-clock workload, mostly the register files' placeholder
# power and the assumed 1.4 mW per register file (an estimate)
[[goal]]
figure = "power_mw"
max = 135.0

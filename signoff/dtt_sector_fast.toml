include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml"]
design = "designs/dtt_sector_fast.json"
patience = 3

# The fast revision's RTL, bench and model are the lp revision's with the
# patches of eco/fast applied, in build/fast/src. Its database is the one with
# spare cells.
[files]
synth = "build/fast/layout/synth/dtt_sector.v"
def = "build/fast/spare/layout/results/asap7/dtt_sector/spare/6_final.def"
gds = "build/fast/spare/layout/results/asap7/dtt_sector/spare/6_final.gds"

# Read data are unknown after an rclk edge without a read, as in the kit's
# model of the register files.
[[macro]]
name = "fakeregfile_32x46"
model = ["build/fast/src/rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/fast/src/rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "712", CLK_UNCERTAINTY_PERIOD_PS = "756" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload35"

# clk at 712 ps, with the base's uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.712
uncertainty_ns = [0.008, 0.0227]

# The stepping is placed and routed again on the released floorplan, so only
# the block's boundary is held to the base revision's database.
[frozen]
start = "build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a new full-mask stepping on the released floorplan: its boundary is the base revision's"

# throughput and latency in frames of 35 clocks
[[goal]]
figure = "bench_pair_tests_per_crossing"
min = 350                         # 10 testers x 35 clocks, in the workload run

[[goal]]
figure = "bench_max_decision_latency"
max = 53                          # clocks after the crossing's last track word

[[goal]]
figure = "period_clk_ns"
max = 0.712

# power on the 35-clock workload, mostly the register files' placeholder
# power and the assumed 1.4 mW per register file (an estimate)
[[goal]]
figure = "power_mw"
max = 135.0

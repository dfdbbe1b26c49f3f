include = ["signoff/dtt_sector_compact.limits.toml", "signoff/dtt_sector_shared.toml"]
design = "designs/dtt_sector_fast.json"
patience = 3

# The compact revision is the fast revision's RTL, bench and model (build/fast/src)
# laid out in its own outline. Its database is the one with spare cells.
[files]
synth = "build/compact/layout/synth/dtt_sector.v"
def = "build/compact/spare/layout/results/asap7/dtt_sector/spare/6_final.def"
gds = "build/compact/spare/layout/results/asap7/dtt_sector/spare/6_final.gds"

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

# power on the 35-clock workload, mostly the register files' placeholder
# power and the assumed 1.4 mW per register file (an estimate)
[[goal]]
figure = "power_mw"
max = 135.0

include = "signoff/dtt_sector.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/dtt_sector/synth/dtt_sector.v"
def = "build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.def"
gds = "build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml", "signoff/dtt_sector_macros.toml"]
design = "designs/dtt_sector_veto.json"
patience = 3

# The veto revision's RTL, bench and model are the frozen ones with the
# patches of eco/veto applied, in build/veto/src.
[files]
synth = "build/veto/synth/dtt_sector.v"
def = "build/veto/layout/results/asap7/dtt_sector/veto/6_final.def"
gds = "build/veto/layout/results/asap7/dtt_sector/veto/6_final.gds"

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

# The round adds the VETO registers and their logic to the ECO revision's
# routed database, removes the logic that they replace and resizes cells on
# new paths. Placement is left out, because it counts every removed cell as a
# change (eco-count shows that no start cell moved). The four new registers
# are new sinks on two leaf nets of the clock tree, and are excepted from it.
[frozen]
start = "build/veto/start/dtt_sector.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_apb.working*257*", "u_apb.committed*257*", "u_cfg.cfg0*257*", "u_cfg.cfg1*257*"]
reason = "the VETO registers are new sinks on ungated leaf nets of the tree, whose buffers stay as built"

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

# Cells touched by the veto round, against the ECO revision. The patch brings
# four registers and about 220 cells of logic from the synthesis of the
# patched RTL, and removes the cones that they replace (about 60 cells), so
# about 300 of the 85,000 placed cells, 0.35%, are expected. The bound of 0.5%
# leaves room for repair on the new paths. The share over both rounds is
# counted by eco-count against the 6% of the specification.
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.005

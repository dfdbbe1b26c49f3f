# dtt_sector_compact: the specification's limits for the compact revision,
# the fast revision's function in its own outline
kind = "block"
kit = "asap7"
cells = 170000                    # ceiling, twice the planned 85,000

[limits]
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "M7"                  # signals and clocks on M1 to M7

[power]
macro_mw = { fakeregfile_32x46 = 1.4, fakeregfile_64x64 = 1.4 }   # the macros have no power model

# clocks: the first entry that matches binds
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.712
uncertainty_ns = [0.008, 0.0227]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, as shares of the period of the delay's clock
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["halo_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency in frames of 35 clocks, from the testbench's FIGURE lines
[[goal]]
figure = "bench_pair_tests_per_crossing"
min = 350                         # 10 testers x 35 clocks, in the workload run

[[goal]]
figure = "bench_max_decision_latency"
max = 53                          # clocks after the crossing's last track word

[[goal]]
figure = "period_clk_ns"
max = 0.712

# outline of the compact stepping: 63% utilization in a 1.4:1 die, with cell
# area recovered, at least 3.6% below the released 25,925 um2
[[goal]]
figure = "die_area_um2"
max = 25000.0

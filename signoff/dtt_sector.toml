include = ["signoff/dtt_sector.limits.toml", "signoff/dtt_sector_shared.toml", "signoff/dtt_sector_macros.toml"]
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

# faults for the project's own checks
[[fault]]
name = "slow_clock_wires"
build = "python3 tests/faults/slow_clock_wires.py build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.spef"
command = "make check-insertion"
says = "FAIL clock insertion slow/func"
needs = ["build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.odb",
         "build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.spef"]

[[fault]]
name = "slvt_for_rvt"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.v"
command = "make check-vt"
says = "FAIL SLVT share"
needs = ["build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.v"]

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.v"
command = "make check-scan"
says = "FAIL scan shift"
needs = ["build/dtt_sector/layout/results/asap7/dtt_sector/base/6_final.v"]

[[fault]]
name = "decision_valid_unreset"
build = "sed -i '/third_valid <= 1.b0;/d' rtl/decision.sv"
command = "make check-xprop-rtl"
says = "FAIL four-state outputs (RTL)"

[[fault]]
name = "committed_d0_disp_reset"
build = "sed -i \"s/committed.d0_disp <= 13'h0080;/committed.d0_disp <= 13'h0081;/\" rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_bound"

[[fault]]
name = "committed_d0_max_reset"
build = "sed -i \"s/committed.d0_max <= 13'h1000;/committed.d0_max <= 13'h0FFF;/\" rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_bound"

[[fault]]
name = "committed_eta_b1_reset"
build = "sed -i \"s/committed.eta_b1 <= 16'h2000;/committed.eta_b1 <= 16'h2001;/\" rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_bound"

[[fault]]
name = "committed_z_window_reset"
build = "sed -i \"s/committed.z_window <= 12'h040;/committed.z_window <= 12'h03F;/\" rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_bound"

[[fault]]
name = "committed_thr5_reset"
build = "sed -i \"s/committed.thr <= {FIELDS{10'h020}};/committed.thr <= {FIELDS{10'h020}}; committed.thr[5] <= 10'h021;/\" rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_bound"

[[fault]]
name = "apb_access_on_setup"
build = "sed -i 's/assign access = apb_psel && apb_penable;/assign access = apb_psel || apb_penable;/' rtl/apb_regs.sv"
command = "make sim"
says = "FAIL sim: reset_commit"

[power]
workload = "test=workload"

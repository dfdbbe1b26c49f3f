source /opt/signoff/sdc.tcl

set clk_period 756
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
set pclk_period 10000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# The setup uncertainty is rounded up to 0.1 ps so that it never falls below 3% of the period.
# The ECO revision keeps the base's setup uncertainty, because the base's
# limit binds the same clock. Its flow and sign-off set
# CLK_UNCERTAINTY_PERIOD_PS to the base's period.
set uncertainty_period $clk_period
if {[info exists ::env(CLK_UNCERTAINTY_PERIOD_PS)]} {
  set uncertainty_period $::env(CLK_UNCERTAINTY_PERIOD_PS)
}
set_clock_uncertainty -setup [expr {ceil(0.3 * $uncertainty_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $pclk_period) / 10.0}] [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test pins
# Functional mode holds scan_en and test_mode low. Synthesis and layout set
# SDC_FREE_SCAN_ENABLE to leave scan_en free, so that the shift paths get hold
# repair too.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SDC_FREE_SCAN_ENABLE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing models of the block are written without the drivers (SDC_NO_DRIVERS),
# so that the chip's own drivers are not counted twice.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays get 10%.
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port delays count from the mean clock arrival at the registers
set clk_side [at_mean_arrival clk]
set pclk_side [at_mean_arrival pclk]

# track links
set track_ports [get_ports trk_*]
set_input_delay {*}$clk_side -max [expr {0.45 * $clk_period}] $track_ports
set_input_delay {*}$clk_side -min 0 $track_ports

# halo links, west and east
set halo_inputs [get_ports {halo_w_in_* halo_e_in_*}]
set halo_outputs [get_ports {halo_w_out_* halo_e_out_*}]
set_input_delay {*}$clk_side -max [expr {0.65 * $clk_period}] $halo_inputs
set_input_delay {*}$clk_side -min 0 $halo_inputs
set_output_delay {*}$clk_side -max [expr {0.65 * $clk_period}] $halo_outputs
set_output_delay {*}$clk_side -min 0 $halo_outputs

# decision word
set decision_ports [get_ports dec_*]
set_output_delay {*}$clk_side -max [expr {0.50 * $clk_period}] $decision_ports
set_output_delay {*}$clk_side -min 0 $decision_ports

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_side -max [expr {0.40 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_side -min 0 $apb_inputs
set_output_delay {*}$pclk_side -max [expr {0.40 * $pclk_period}] $apb_outputs
set_output_delay {*}$pclk_side -min 0 $apb_outputs

# test ports
# The last scan chain holds the pclk registers, so its two ports are timed to pclk.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_test_inputs [get_ports {scan_en test_mode}]
set clk_test_outputs {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_side -max [expr {0.40 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_side -min 0 $clk_test_inputs
set_output_delay {*}$clk_side -max [expr {0.40 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_side -min 0 $clk_test_outputs
set_input_delay {*}$pclk_side -max [expr {0.40 * $pclk_period}] [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$pclk_side -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$pclk_side -max [expr {0.40 * $pclk_period}] [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$pclk_side -min 0 [get_ports "scan_out\[$last_chain\]"]

# clock domain crossings
# The configuration and status handshakes between clk and pclk pass through
# two-stage synchronizers, and the words they qualify are held stable for at
# least three clk cycles before capture. The bound of one clk period keeps the
# data no later than its request after layout, and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# rst_n and presetn are asserted asynchronously and released through the reset
# synchronizers of both domains, so their paths have no launching clock. They are
# bounded by one clk period to keep the release within a cycle across the die,
# and hold does not apply.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# free scan enable
# Left free for synthesis and layout, scan_en is timed to clk but is static in
# every mode, so its paths into the pclk domain get the pclk period in place
# of the crossing bound.
if {[info exists ::env(SDC_FREE_SCAN_ENABLE)]} {
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}

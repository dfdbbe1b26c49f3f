source /opt/signoff/sdc.tcl

set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test pins
# Scan shift holds scan_en and test_mode high. This selects the scan inputs of
# every register, opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
set budget [expr {0.40 * $shift_period}]

# track links, halo links and decision word
set clk_inputs [get_ports {trk_* halo_w_in_* halo_e_in_*}]
set clk_outputs [get_ports {halo_w_out_* halo_e_out_* dec_*}]

# apb
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test ports
# The last scan chain holds the pclk registers, so its two ports are timed to pclk.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
lappend clk_inputs {*}[get_ports {scan_en test_mode}]
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
lappend pclk_inputs [get_ports "scan_in\[$last_chain\]"]
lappend pclk_outputs [get_ports "scan_out\[$last_chain\]"]

set_input_delay {*}$clk_side -max $budget $clk_inputs
set_input_delay {*}$clk_side -min 0 $clk_inputs
set_output_delay {*}$clk_side -max $budget $clk_outputs
set_output_delay {*}$clk_side -min 0 $clk_outputs
set_input_delay {*}$pclk_side -max $budget $pclk_inputs
set_input_delay {*}$pclk_side -min 0 $pclk_inputs
set_output_delay {*}$pclk_side -max $budget $pclk_outputs
set_output_delay {*}$pclk_side -min 0 $pclk_outputs

# clock domain crossings
# The two clocks stay asynchronous in shift. No chain crosses between them, and
# the handshakes are bounded as in functional mode, by one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# rst_n and presetn are asynchronous and have no launching clock. In shift they
# reach the registers directly through the synchronizer bypass, bounded by one
# period, and hold does not apply.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

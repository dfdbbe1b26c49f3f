set results $::env(RESULTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {slow SS typical TT fast FF} $::env(REPORT_CORNER)]

foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2\[12\]*.lib*]] \
               [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $results/6_final.spef

report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -violators -digits 1

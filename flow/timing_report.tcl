set results $::env(RESULTS_DIR)
set stage $::env(REPORT_STAGE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2\[12\]*.lib*]] \
               [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(PROJECT_DIR)/flow/parasitics.tcl
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end -slack_max 0 -digits 1
report_checks -path_delay max -group_path_count 4 -slack_max 0 -fields {fanout} -digits 1

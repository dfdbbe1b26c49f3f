# worst endpoints of a sign-off database at one corner
set corner $::env(REPORT_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]

foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2\[12\]*.lib*]] \
               [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_spef $::env(SIGNOFF_DIR)/parasitics/${kit_corner}.spef

# sign-off's own constraints of the corner, which it writes in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SIGNOFF_DIR)/timing/func/${kit_corner}/effective.sdc
set_cmd_units -time ps

# setup at the slow corner, hold at the fast one
set path_delay [dict get {slow max fast min} $corner]
report_worst_slack -$path_delay -digits 2
report_checks -path_delay $path_delay -group_path_count $::env(REPORT_ENDS) -endpoint_path_count 1 \
  -format end -digits 2

# one full path to each named endpoint
if {[info exists ::env(REPORT_PATHS)]} {
  foreach pin [split [string trim [exec cat $::env(REPORT_PATHS)]] "\n"] {
    report_checks -path_delay $path_delay -to [get_pins $pin] -fields {fanout cap slew} -digits 1
  }
}

# worst endpoints of a routed DEF at one corner, timed as sign-off times it
# The open timer is used on purpose. The layout tool's delay calculator counts
# gate inputs that carry one net as switching together, which sign-off does
# not, and on fast-01 that read the worst tester compare 4.4 ps low.
set corner $::env(REPORT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set signoff $::env(SIGNOFF_DIR)

source [file join [file dirname [info script]] libraries.tcl]

read_def $::env(REPORT_DEF)
read_spef $signoff/parasitics/${kit_corner}.spef

# sign-off's own constraints of the corner, which it writes in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $signoff/timing/func/${kit_corner}/effective.sdc
set_cmd_units -time ps

# setup at the slow corner, hold at the fast one
set path_delay [dict get {slow max fast min} $corner]
report_worst_slack -$path_delay -digits 2
report_checks -path_delay $path_delay -group_path_count $::env(REPORT_ENDS) -endpoint_path_count 1 \
  -format end -digits 2

# one full path to each named endpoint
if {[info exists ::env(REPORT_PATHS)]} {
  foreach pin [split [string trim [exec cat $::env(REPORT_PATHS)]] "\n"] {
    report_checks -path_delay $path_delay -to [get_pins $pin] -fields {fanout cap slew input_pin} -digits 1
  }
}

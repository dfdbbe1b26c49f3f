set corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/dtt_sector_$corner.spef

# The mode's constraints are read as sign-off reads them, drivers included,
# since the driver on clk moves the arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# The mean arrival and the register nearest it at this corner, with that
# register's early and late arrival, since sign-off times the reference pin
# of a port delay early or late, whichever is the worse for the check.
set out [open $::env(ARRIVAL_FILE) w]
foreach clock {clk pclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $reference]"
  }
  puts $out "$clock [format %.2f [mean_clock_arrival $clock]] $early $late [get_full_name $reference]"
}
close $out

# halo link figures of a routed DEF at one corner, on sign-off's parasitics and constraints
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {REPORT_CORNER REPORT_DEF SIGNOFF_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "usage: REPORT_CORNER=slow|typical|fast REPORT_DEF=<6_final.def> SIGNOFF_DIR=<build/signoff/run>\
          PLATFORM_DIR=<asap7 platform> openroad -exit -no_splash -threads 4 [info script]"
    fail "$name is not set"
  }
}

set corners {slow SS typical TT fast FF}
set corner $::env(REPORT_CORNER)
if {![dict exists $corners $corner]} {
  fail "corner $corner is none of [dict keys $corners]"
}
set kit_corner [dict get $corners $corner]
set platform $::env(PLATFORM_DIR)
set signoff $::env(SIGNOFF_DIR)
set sdc $signoff/timing/func/$kit_corner/effective.sdc
set spef $signoff/parasitics/$kit_corner.spef
foreach file [list $::env(REPORT_DEF) $sdc $spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

source [file join [file dirname [info script]] libraries.tcl]

if {[catch {read_def $::env(REPORT_DEF)} message]} {
  fail "read_def: $message"
}
set halo_inputs [get_ports -quiet {halo_e_in_* halo_w_in_*}]
set halo_outputs [get_ports -quiet {halo_e_out_* halo_w_out_*}]
if {![llength $halo_inputs] || ![llength $halo_outputs]} {
  fail "no halo ports in $::env(REPORT_DEF)"
}
puts [format "halo %-19s %8d" input_ports [llength $halo_inputs]]
puts [format "halo %-19s %8d" output_ports [llength $halo_outputs]]

if {[catch {read_spef $spef} message]} {
  fail "read_spef: $message"
}

# sign-off's constraints of the corner, which it writes in ns and fF.
# On the chip the sender's output buffer drives the link. The halo inputs' driving
# cells are therefore held back while the constraints are read, and applied after
# the undriven hold has been timed, because the timer has no command to remove one.
set halo_drivers {}
rename ::sta::set_drive_cell_cmd ::sta::signoff_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[string match {halo_[ew]_in_*} [get_full_name $port]]} {
    lappend ::halo_drivers [list $library $cell $port {*}$args]
  } else {
    signoff_drive_cell_cmd $library $cell $port {*}$args
  }
}
set_cmd_units -time ns -capacitance fF
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc: $message"
}
set_cmd_units -time ps
rename ::sta::set_drive_cell_cmd {}
rename ::sta::signoff_drive_cell_cmd ::sta::set_drive_cell_cmd
if {![llength $halo_drivers]} {
  fail "no driving cell on the halo inputs in $sdc"
}
puts [format "halo %-19s %8d" drivers_held [llength $halo_drivers]]
puts "corner $kit_corner [file normalize $sdc]"

proc worst {label delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    fail "no path for $label"
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  if {abs($slack) > 1e6} {
    fail "$label is unconstrained"
  }
  set endpoint [get_full_name [$end pin]]
  set startpoint [get_full_name [get_property $end startpoint]]
  puts [format "halo %-19s %8.2f %s %s" $label $slack $endpoint $startpoint]
  return [list $slack $endpoint $startpoint [get_name [get_property $end endpoint_clock]]]
}

# full hold path, and the slew and delay that the timer puts on its input port
proc port_timing {label startpoint endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay min -from [get_ports $startpoint] -to [get_pins $endpoint] \
    -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 2
  set text [sta::redirect_string_end]
  puts $text
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words end-1 end] eq [list $startpoint (in)]} {
      lassign [lrange $words end-5 end-4] slew delay
      puts [format "halo %-19s %8.2f %8.2f %s" $label $slew $delay $startpoint]
      return [list $slew $delay]
    }
  }
  fail "no port timing for $label"
}

# hold at the halo input registers, undriven
lassign [worst hold_input_undriven min -from $halo_inputs] input_slack input_end startpoint
lassign [port_timing port_undriven $startpoint $input_end] slew delay
if {abs($slew) > 0.05 || abs($delay) > 0.05} {
  fail "the halo input driver is still timed at $startpoint ($slew ps slew, $delay ps delay)"
}

# sign-off's drivers back on
foreach command $halo_drivers {
  sta::set_drive_cell_cmd {*}$command
}

# setup, both sides of the link
worst setup_input max -from $halo_inputs
worst setup_output max -to $halo_outputs

# hold at the halo input registers, with sign-off's drivers
lassign [worst hold_input_driven min -from $halo_inputs] - endpoint startpoint
port_timing port_driven $startpoint $endpoint

# earliest output change after the mean clock arrival
lassign [worst hold_output min -to $halo_outputs] output_slack output_end - output_clock
set text [read [set channel [open $sdc]]]
close $channel
set pattern [format {^set_clock_uncertainty -hold (\S+) (?:%1$s|\[get_clocks \{?%1$s\}?\])\s*$} $output_clock]
if {![regexp -line $pattern $text - uncertainty]} {
  fail "no hold uncertainty for $output_clock in $sdc"
}
set uncertainty [expr {$uncertainty * 1000}]
puts [format "halo %-19s %8.2f %s" hold_uncertainty $uncertainty $output_clock]
set output_change [expr {$output_slack + $uncertainty}]
puts [format "halo %-19s %8.2f %s" output_change $output_change $output_end]

puts [format "halo %-19s %8.2f %s %s" link_margin [expr {$input_slack + $output_change}] $input_end $output_end]

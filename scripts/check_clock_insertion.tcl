# Clock insertion delay at every register and macro clock pin of the routed
# block, at one corner and in one mode, from the extracted parasitics. The
# limit binds at the slow corner; the other corners are reported.
set results $::env(RESULTS_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set limit $::env(INSERTION_LIMIT_PS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set title "clock insertion $corner/$mode"

proc fail {text} {
  puts "FAIL $::title: $text"
  exit 1
}

if {[catch {
  foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2\[12\]*.lib*]] \
                 [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
    read_liberty $lib
  }
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $results/6_final.spef
} error]} {
  fail "inputs not read: $error"
}

# parasitics of the tree
# Unconnected outputs are reported unannotated too, so only drivers on the
# clock network count here.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found|^$} $name]} continue
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  if {[llength [get_property $pin clocks]]} {
    incr unannotated
    puts "unannotated clock driver $name"
  }
}
if {$unannotated} {
  fail "$unannotated clock nets have no parasitics"
}

# sinks
# Every register and register file is clocked on the rising edge, so the
# insertion is the late arrival of the rising edge, derates included.
set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
if {[llength $sinks] == 0} {
  fail "no register clock pins found"
}
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e5} {
    incr unclocked
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list $arrival [get_full_name $pin]]
}
if {$unclocked} {
  fail "$unclocked of [llength $sinks] clock pins have no single clock arrival"
}

# figures by clock
puts [format "%-6s %7s %8s %8s %8s %8s  %s" clock sinks max min mean skew "latest pin"]
set worst 0
set worst_pin ""
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  set latest [lindex $sorted end]
  set earliest [lindex $sorted 0]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set max [lindex $latest 0]
  set min [lindex $earliest 0]
  puts [format "%-6s %7d %8.1f %8.1f %8.1f %8.1f  %s" $clock [llength $entries] $max $min \
          [expr {$total / [llength $entries]}] [expr {$max - $min}] [lindex $latest 1]]
  if {$max > $worst} {
    set worst $max
    set worst_pin [lindex $latest 1]
  }
}

# clock-path slew
# The constraints set no clock-path transition limit, so no clock-pin slew is
# judged here. Should one be added, this check fails until it measures it.
set sdc_text [read [open $sdc_file]]
if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text]} {
  fail "the constraints limit clock-path slew, which this check does not measure"
}
puts "clock-path slew not judged: the constraints set no set_max_transition -clock_path"

set figures [format "largest %.1f ps at %s, limit %s ps" $worst $worst_pin $limit]
if {$corner ne "slow"} {
  puts "PASS $title: [format "largest %.1f ps at %s, not judged at this corner" $worst $worst_pin]"
} elseif {$worst > $limit} {
  fail $figures
} else {
  puts "PASS $title: $figures"
}

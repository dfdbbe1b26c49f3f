set results $::env(RESULTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach lib [concat [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2\[12\]*.lib*]] \
               [glob $lib_dir/fakeregfile_{32x46,64x64}.lib]] {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $results/6_final.spef

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  set late -1
  foreach {match value} [regexp -all -inline {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    set late [expr {max($late, $value)}]
  }
  return $late
}

# clock sinks behind a net, through buffers and inverters
proc sinks_behind {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# insertion delay behind each gate at SS
set block [ord::get_db_block]
set out [open $::env(GATES_REPORT) w]
puts $out [format "%-56s %-22s %5s %9s %9s %9s %9s" gate master sinks gate_in first last distance]
set units [$block getDbUnitsPerMicron]
set worst 0
set worst_gate ""
set farthest 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set name [$inst getName]
  set sinks [sinks_behind [[$inst findITerm GCLK] getNet]]
  set arrivals [lmap sink $sinks {late_arrival [get_pins $sink]}]
  set arrivals [lsort -real $arrivals]
  set last [lindex $arrivals end]

  # distance from the gate to the middle of its sinks, in um
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$block findITerm $sink] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set distance [expr {(abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $gate_x) \
    + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $gate_y)) / double($units)}]
  puts $out [format "%-56s %-22s %5d %9.1f %9.1f %9.1f %9.1f" $name $master [llength $sinks] \
    [late_arrival [get_pins $name/CLK]] [lindex $arrivals 0] $last $distance]
  set farthest [expr {max($farthest, $distance)}]
  if {$last > $worst} {
    set worst $last
    set worst_gate $name
  }
}
puts $out "largest insertion behind a gate: [format %.1f $worst] ps, behind $worst_gate"
puts $out "farthest gate from the middle of its sinks: [format %.1f $farthest] um"

# register file clock pins at SS, and the leaf of each one's gate
puts $out ""
puts $out [format "%-44s %9s %9s %9s  %s" "register file pin" arrival slew limit "gate leaf"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set pin [get_pins [$inst getName]/$pin_name]
    set slew [get_property $pin slew_max]
    set leaf -
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf [[[[$iterm getInst] findITerm CLK] getNet] getName]
      }
    }
    puts $out [format "%-44s %9.1f %9.1f %9.1f  %s" [$inst getName]/$pin_name [late_arrival $pin] $slew 227.0 $leaf]
  }
}
close $out

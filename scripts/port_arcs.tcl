set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(ARCS_SIDE)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

# The routed block with its own parasitics, or its views: the abstract, the
# model and a wrapper with the ports of the hand-off netlist.
if {$side eq "block"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/dtt_sector.lef
  read_liberty $views/dtt_sector_$corner.lib

  set netlist [open $views/dtt_sector.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist

  set wrapper [open $::env(WRAPPER_FILE) w]
  puts $wrapper "module dtt_sector_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  dtt_sector u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(WRAPPER_FILE)
  link_design dtt_sector_wrapper
}

# The model was written without the chip's drivers, so its own arcs are
# timed with the hand-off constraints less their driving cells. The
# constraints as handed off are read for a second look, with the drivers.
set handoff $views/dtt_sector_func_$corner.sdc
if {$::env(ARCS_DRIVERS)} {
  read_sdc $handoff
} else {
  set stream [open $handoff]
  set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell }]
  close $stream
  set stream [open $::env(ARCS_SDC) w]
  puts $stream [join $lines "\n"]
  close $stream
  read_sdc $::env(ARCS_SDC)
}

# Arcs are read as slacks against zero port delays and no uncertainty, so
# that setup and clock-to-output are the period less the slack.
set_clock_uncertainty 0 [all_clocks]
set groups {
  track    clk  input  {trk_*}
  halo     clk  input  {halo_w_in_* halo_e_in_*}
  halo     clk  output {halo_w_out_* halo_e_out_*}
  decision clk  output {dec_*}
  apb      pclk input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb      pclk output {apb_prdata* apb_pready apb_pslverr}
}
foreach {group clock direction patterns} $groups {
  set_${direction}_delay 0 -clock $clock [get_ports $patterns]
}

proc ps {value} {
  if {abs($value) > 1e6} {
    return -
  }
  format %.2f $value
}

set out [open $::env(ARCS_FILE) w]
foreach clock [all_clocks] {
  puts $out "clock - [get_name $clock] [ps [get_property $clock period]] -"
}
foreach {group clock direction patterns} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {$direction eq "input"} {
      puts $out "$group $direction [get_name $port] [ps [expr {$period - $late}]] [ps [expr {-$early}]]"
    } else {
      puts $out "$group $direction [get_name $port] [ps [expr {$period - $late}]] [ps $early]"
    }
  }
}
close $out

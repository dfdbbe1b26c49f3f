# Each chain ends on a flip-flop with a reset, so that its scan output is known
# in operation once the block has been reset. It never ends on a flip-flop that
# samples the other domain, such as the first stage of a synchronizer, because
# its scan output would then carry an asynchronous value in capture.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set strip [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# domains
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_source [$inst findITerm CLK]]
  }
}

# Flip-flops that sample the other domain: a register of the other clock lies
# within a few gates before their D input. These are the first stages of the
# synchronizers and the registers that capture held words.
proc samples_other_domain {inst domain} {
  set own [dict get $domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      if {[dict exists $domain $source]} {
        if {[dict get $domain $source] ne $own} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set samplers {}
foreach inst [dict keys $domain] {
  if {[samples_other_domain $inst $domain]} {
    lappend samplers $inst
  }
}
utl::info FLW 7 "[llength $samplers] scan flip-flops sample the other clock domain"

# registers known after one clock edge in reset
set reset_registers [dict create]
set list_file [open $::env(RESET_REGISTERS)]
foreach name [split [read $list_file] "\n"] {
  if {$name ne ""} {
    dict set reset_registers $name 1
  }
}
close $list_file

proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set pclk_chain [expr {$scan_ports - 1}]
set clk_flops [serpentine [dict keys [dict filter $domain value clk]] $strip]
set pclk_flops [serpentine [dict keys [dict filter $domain value pclk]] $strip]
set others [expr {[dict size $domain] - [llength $clk_flops] - [llength $pclk_flops]}]
if {$others} {
  utl::error FLW 3 "$others scan flip-flops are clocked by neither clk nor pclk"
}

set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  set first [expr {$count * $chain / $pclk_chain}]
  set last [expr {$count * ($chain + 1) / $pclk_chain - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains $pclk_flops

# stitching
# The clk domain is cut into chains along a serpentine through the die, and
# the pclk domain makes the last chain.
set chain 0
foreach flops $chains {
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    set flop [lindex $flops $last]
    if {[dict exists $reset_registers [string map {\\ {}} [$flop getName]]] && $flop ni $samplers} break
  }
  if {$last < 0} {
    utl::error FLW 8 "scan chain $chain has no flip-flop with a reset to end on"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName].scan_q"]
  }

  # The scan output was tied low until now. Its port buffer, or a new one
  # beside the last flip-flop, now takes the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tied $out_net
    $scan_out disconnect
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
  }
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  utl::info FLW 4 "scan chain $chain: [llength $flops] flip-flops, clock [dict get $domain [lindex $flops 0]],\
    ending on [[lindex $flops end] getName]"
  incr chain
}

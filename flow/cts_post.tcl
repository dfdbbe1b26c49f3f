# macro clock pins onto the register tree
# A leaf is a tree net that clocks flip-flops directly, not one that only feeds
# clock gates higher up.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers {}
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each macro gets a buffer of its own beside the nearest leaf buffer, fed from
# the same net, so it is clocked with the flip-flops of that leaf. Hung on the
# leaf itself, the 50 fF of its two clock pins slowed the leaf's edges past
# the clock slew limit.
set block [ord::get_db_block]
set macro_clocks [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_clocks [list [$iterm getInst] $root_name] $iterm
}
set count 0
dict for {key iterms} $macro_clocks {
  lassign $key macro root_name
  set root [$block findNet $root_name]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest ""
  set best_distance inf
  foreach leaf [clock_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq "" || $nearest eq $root} {
    foreach iterm $iterms {
      $iterm connect $root
    }
    continue
  }
  set leaf_buffer [[driver_of $nearest] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$count"]
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr count
}
utl::info FLW 6 "[llength $::macro_clock_pins] macro clock pins joined to the register tree by $count buffers"

# timing repair against the built tree
# Port delays count from the mean clock arrival, which exists only now, so the
# constraints are read again before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# extra hold margin at the link inputs
# Their budgets refer to the register nearest the mean arrival, chosen here
# on the unrouted tree, and after routing another register is nearest. The
# margin covers that move at the inputs alone, where a derivative sets it.
if {[info exists ::env(INPUT_HOLD_MARGIN_PS)]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(INPUT_HOLD_MARGIN_PS)}] \
    [get_ports $::env(INPUT_HOLD_PORTS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose

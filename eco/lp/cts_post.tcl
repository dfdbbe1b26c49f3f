# both gates of a register file on one leaf
# The tree builder may put the read and write gates of a file on two leaves.
# Both gates then go on the leaf whose buffer stands nearer to the file, which
# the tree has balanced with the other.
set block [ord::get_db_block]
set joined 0
dict for {macro entries} $::macro_gates {
  set leaves {}
  foreach entry $entries {
    set leaf [[[lindex $entry 0] findITerm CLK] getNet]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  if {[llength $leaves] < 2} continue

  lassign [[lindex $entries 0 1] getAvgXY] found x y
  set nearest ""
  set best_distance inf
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set nearest $leaf
        set best_distance $distance
      }
    }
  }
  foreach entry $entries {
    set clock_pin [[lindex $entry 0] findITerm CLK]
    if {[$clock_pin getNet] ne $nearest} {
      $clock_pin disconnect
      $clock_pin connect $nearest
      incr joined
    }
  }
}
utl::info FLW 23 "$joined register file gates moved to the leaf of their partner"

# clock buffers left without a load
# A leaf whose only sinks were moved gates would stay on the tree, unrouted.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 25 "$removed clock buffers without a load removed"

source $::env(RELEASED_FLOW_DIR)/cts_post.tcl

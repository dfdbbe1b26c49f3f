# register files off the clock for the tree
# A clock pin on the clock itself is taken off, as in the released flow. A
# clock pin behind its own gate stays, and the tree builder, which balances
# the time behind a gate, then brings it in with the flip-flops.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend ::macro_gates $inst [list $driver $iterm]
    } else {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 5 "[llength $::macro_clock_pins] macro clock pins taken off the clock for the tree,\
  [dict size $::macro_gates] register files left on it behind their gates"

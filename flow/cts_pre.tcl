# The tree builder gives macros a tree of their own, which clocks the register
# files well before their flip-flops. Their clock pins are taken off the clock
# before the tree is built and hung on the register tree after it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 5 "[llength $::macro_clock_pins] macro clock pins taken off the clock for the tree"

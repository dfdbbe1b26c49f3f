source $::env(RELEASED_FLOW_DIR)/scan_swap.tcl

# clock gates open in shift
# Synthesis ties the test pin of an inferred gate low. Every gate, found by
# its master, takes scan_en there instead, so that its registers shift.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {ICG*}]
set tied 0
foreach entry $gates {
  set inst [lindex $entry 1]
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr tied
  if {$old_net eq "NULL"} continue

  set readers 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0 && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
}
utl::info FLW 20 "$tied of [llength $gates] clock gates tied to scan_en"

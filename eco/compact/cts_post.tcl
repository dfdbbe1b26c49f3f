source $::env(STEPPING_POST_CTS_TCL)

# clock buffers left without a load
# Moving a register file's gates to their partner's leaf can empty a leaf
# whose only sinks they were. Its buffer would stay on the tree, unrouted.
set block [ord::get_db_block]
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
utl::info FLW 31 "$removed clock buffers without a load removed"

# Every plain flip-flop becomes the scan flip-flop of the same edge, size and
# threshold, with its scan enable on scan_en. The reset synchronizers use the
# flip-flop with asynchronous reset, which has no scan twin and stays plain.
# The two masters differ in pins, so each instance is made anew under its name.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1 "$master of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 2 "$swapped flip-flops swapped for scan flip-flops"

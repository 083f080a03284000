# Every register file cell swapped to its SLVT twin; tools/slvt_share.tcl must fail.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_regfile/ [$inst getName]] != 0} continue
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

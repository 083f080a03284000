# One scan flop with its scan enable tied low, so it captures D while the rest shift; the shift simulation must fail.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"

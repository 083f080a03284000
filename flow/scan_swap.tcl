source flow/settings.tcl
open_stage 2_1_floorplan

# SCAN FLOPS
# No ASAP7 flop with Q has a scan twin, so synthesis maps to DFFHQN and each one becomes the SDFH of its size and flavor.
# SDFH gives QN = !(SE ? SI : D), which equals DFFHQN while scan_en is low.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size flavor]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops: $swapped"

# Every flop must have been a DFFHQN, or it would be left out of the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

save_stage 2_2_scan

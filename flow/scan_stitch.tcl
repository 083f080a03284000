source flow/settings.tcl
open_stage 3_1_global

set block [ord::get_db_block]
set chains 8

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]

# CHAIN ORDER
# Chain k takes the k-th of eight bands of equal flop count, from the south. It runs east along the
# lower half of its band and back west along the upper half, so both of its ends are at the west
# edge, where the scan pins are.
set flops [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach flop [concat $east $west] {
    lappend order [lindex $flop 0]
  }

  # A chain must not start or end on a synchronizer's first stage, which would then see scan data
  # as a second asynchronous input, so such a flop trades places with its neighbour.
  foreach {end next} {0 1 end end-1} {
    if {[string match *u_sync/stage1* [[lindex $order $end] getName]]} {
      set flop [lindex $order $end]
      lset order $end [lindex $order $next]
      lset order $next $flop
    }
  }
  lappend orders $order
}

# STITCHING
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The RTL ties scan_out low until the chains exist, so the tie cell goes with it.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach pin [$tie_net getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $net
  puts [format "chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

save_stage 3_2_stitch

source flow/settings.tcl
open_stage 3_3_place

# CLOCK GATE SPLIT
# Every branch waits for the slowest one, and a lane's gate clocks 865 registers through five levels
# of its own. A gate with more than $clock_gate_sinks registers is cloned, and each clone takes one
# compact group of them, halved along the longer side until small enough.
proc split_by_location {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_by_location [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $points $half end] $limit]]
}

set block [ord::get_db_block]
set split 0
set clones 0
set gate_names [dict create]
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  set inst [sta::sta_to_db_inst $gate]
  dict set gate_names [$inst getName] [get_property [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"] lib_pin_name]
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  set net [$output getNet]
  set points {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend points [list $x $y $pin]
    }
  }
  if {[llength $points] <= $clock_gate_sinks} continue

  set groups [split_by_location $points $clock_gate_sinks]
  incr split
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set clone $inst
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      $clone setSourceType TIMING
      dict set gate_names [$clone getName] [dict get $gate_names [$inst getName]]
      set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
      $clone_net setSigType CLOCK
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
      foreach point $group {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $clone_net
      }
      incr clones
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
  }
}
puts "clock gates: $split split, $clones clones added"

# CLOCK TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -apply_ndr root_only \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# BRANCH BALANCE
# The builder pads its branches with whole buffers from its own delay estimate, and overshoots (run 6:
# 249 ps on the ungated registers, which every gated branch then waited for). Its delay buffers are
# taken out, and each branch (a clock gate's registers, or the ungated registers) is padded by timing
# instead, with buffers ahead of the gate or ahead of the ungated registers' own root, up to the
# latest branch's mean arrival.
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A bank's clock pin is the only load of its gate, so the builder leaves that net alone and the gate
# drives the macro's pin by itself (about 150 ps at SS in run 6, which then set the balance target).
# A buffer beside the pin takes that load.
dict for {name clock_pin} $gate_names {
  set output ""
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  foreach pin [$output getITerms] {
    if {![$pin isInputSignal] || ![[$pin getInst] isBlock]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_macro_[[$pin getInst] getId]]
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $block clock_macro_net_[[$pin getInst] getId]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# STRAY REGISTERS
# The builder's clusters can take a register from far away: on run 7's placement, a leaf of the ungated
# registers at x = 30 um also drove a sweep output register at x = 116 um, and another leaf drove a read
# address register of copy 1 86 um from its other registers; both had the slowest clock pins before
# routing and the latest arrivals. A register farther than $clock_stray_distance um from its leaf buffer
# moves to the nearest leaf of the same tree that drives registers only, if that leaf is less than half
# as far. A tree is named by the net above its builder's buffers: the port, a clock gate's output, or
# the ungated registers' root.
proc clock_tree_name {net} {
  while {[string match clknet_* [$net getName]]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  set registers 1
  set sinks 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {(^|/)clkload[0-9]+$} [$inst getName]]} {
      continue
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr sinks
    } else {
      set registers 0
    }
  }
  if {!$registers || !$sinks || $driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  dict lappend leaves [clock_tree_name $net] [list $net $driver]
}
set strays 0
set dbu [$block getDbUnitsPerMicron]
dict for {tree members} $leaves {
  if {[llength $members] < 2} continue
  foreach member $members {
    lassign $member net driver
    lassign [$driver getLocation] driver_x driver_y
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} continue
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $clock_stray_distance * $dbu} continue
      set best ""
      set best_distance $distance
      foreach other $members {
        lassign [[lindex $other 1] getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best [lindex $other 0]
          set best_distance $other_distance
        }
      }
      if {$best ne "" && 2 * $best_distance < $distance} {
        $pin disconnect
        $pin connect $best
        incr strays
        puts [format "clock stray: [[$pin getInst] getName] from [$net getName] (%.1f um) to [$best getName] (%.1f um)" \
          [expr {$distance / double($dbu)}] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
}
puts "clock strays: $strays registers moved to a nearer leaf"

# LEAF PLACEMENT
# The builder puts a leaf buffer at its branch point, which can lie far from the registers it drives:
# in run 7 one leaf of the bank read registers sat 44 um and two banks away from its nine registers,
# whose clock pins then saw 93 ps of slew at TT against 60 ps. A leaf buffer that drives registers
# only is moved to the centre of its registers when it lies more than $clock_leaf_offset um from it,
# with the builder's load cells on its net, so that the long wire is the one its stronger parent drives.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set points {}
  set leaf 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {(^|/)clkload[0-9]+$} [$inst getName]]} {
      lappend loads $inst
    } elseif {[regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} {
      lassign [$pin getAvgXY] found x y
      lappend points [list $x $y]
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || ![llength $points] || ![regexp {^clkbuf_} [$driver getName]]} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  lassign [$driver getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) <= $clock_leaf_offset * [$block getDbUnitsPerMicron]} continue
  foreach inst [concat [list $driver] $loads] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved_leaves
}
puts "clock leaves: $moved_leaves moved to their registers"

# Path of a net from the clock port, as the list of cells that drive it.
set clock_paths [dict create]
proc clock_path {net} {
  global clock_paths gate_names
  set key [$net getName]
  if {![dict exists $clock_paths $key]} {
    set path {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
        if {[dict exists $gate_names [$inst getName]]} {
          set input [$inst findITerm [dict get $gate_names [$inst getName]]]
        } else {
          set input [$inst findITerm A]
        }
        set path [concat [clock_path [$input getNet]] [list $inst]]
      }
    }
    dict set clock_paths $key $path
  }
  return [dict get $clock_paths $key]
}

set branches [dict create]
set ungated_paths {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] \
  [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == $sram"] -filter "name == clk"]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set path [clock_path [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  set gate ""
  foreach cell $path {
    if {[dict exists $gate_names [$cell getName]]} {
      set gate $cell
    }
  }
  if {$gate eq ""} {
    set gate ungated
    lappend ungated_paths $path
  }
  dict lappend branches $gate $pin
}

# The ungated registers' root is the first cell from the port that all of them share and no gate sits behind.
set gated_cells [dict create]
dict for {gate pins} $branches {
  if {$gate eq "ungated"} continue
  foreach cell [clock_path [[$gate findITerm [dict get $gate_names [$gate getName]]] getNet]] {
    dict set gated_cells $cell 1
  }
}
set ungated_root ""
foreach cell [lindex $ungated_paths 0] {
  set shared 1
  foreach path $ungated_paths {
    if {$cell ni $path} {
      set shared 0
      break
    }
  }
  if {$shared && ![dict exists $gated_cells $cell]} {
    set ungated_root $cell
    break
  }
}
if {$ungated_root eq ""} {
  dict unset branches ungated
}

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# PADDING
# Run 14 padded 230 branches with 602 BUFx12, 4.43 mW of the 56.02 mW at TT on the workload (signoff's
# power report), since each sat ahead of its gate and so toggled every cycle, and 381 of them were ahead
# of register file entry gates that open only on a write to their entry. A branch is now padded with
# HB1xp67 delay cells, each about 7% of a BUFx12's energy a transition. HB4xp67 ahead of a lane gate
# gave 85 ps instead of 55 on trial, since its slow edge also slows the gate, so the larger delay
# cells are not used. Behind a gate whose enable has the slack for it, the padding goes after the gate,
# where it toggles only while the gate is open, with a BUFx4 as its last stage to drive the gate's
# loads. That moves the gate's clock pin ahead of its registers by the padding, which the enable path
# pays for, so it goes there only when the enable's setup slack exceeds $clock_pad_after_slack ps now.
# Else it stays ahead of the gate, as it does ahead of the ungated registers' root.
set pad_fine [[ord::get_db] findMaster $clock_pad_fine]
set pad_driver [[ord::get_db] findMaster $clock_pad_driver]

estimate_parasitics -placement
set means [dict map {gate pins} $branches {branch_mean $pins}]
set target [tcl::mathfunc::max {*}[dict values $means]]
set enable_slacks [dict create]
foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  dict set enable_slacks [[sta::sta_to_db_inst $cell] getName] [get_property $enable slack_max]
}
set sides [dict create]
dict for {gate mean} $means {
  set side before
  if {$gate ne "ungated"} {
    set slack [dict get $enable_slacks [$gate getName]]
    if {$slack ne "INF" && $slack > $clock_pad_after_slack} {
      set side after
    }
  }
  dict set sides $gate $side
}

set padded 0
# One pad cell into a branch: ahead of the gate's clock pin (or the ungated root's input), or between
# the gate's output and the padding already behind it.
proc add_pad {gate master} {
  global block gate_names ungated_root sides padded
  if {$gate eq "ungated"} {
    set cell $ungated_root
    set pin [$cell findITerm A]
  } else {
    set cell $gate
    if {[dict get $sides $gate] eq "before"} {
      set pin [$cell findITerm [dict get $gate_names [$cell getName]]]
    } else {
      set pin [$cell findITerm GCLK]
    }
  }
  lassign [$cell getLocation] x y
  set buffer [odb::dbInst_create $block $master clock_pad_$padded]
  $buffer setSourceType TIMING
  set pad_net [odb::dbNet_create $block clock_pad_net_$padded]
  $pad_net setSigType CLOCK
  set net [$pin getNet]
  $pin disconnect
  if {$gate ne "ungated" && [dict get $sides $gate] eq "after"} {
    $pin connect $pad_net
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    $pin connect $pad_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr padded
}

# The steps are the cells' delays at SS with a short wire. The first pass stops a step short of its
# estimate and the later ones add the rest from the timing, so no branch ends more than half a step
# past the target.
set counts [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  if {$pass} {
    estimate_parasitics -placement
    set means [dict map {gate pins} $branches {branch_mean $pins}]
  }
  dict for {gate mean} $means {
    set deficit [expr {$target - $mean}]
    if {!$pass && $deficit > $clock_pad_fine_step && [dict get $sides $gate] eq "after"} {
      add_pad $gate $pad_driver
      dict incr counts driver
      set deficit [expr {$deficit - $clock_pad_driver_step}]
    }
    if {!$pass} {
      set fine [expr {max(0, int(floor($deficit / $clock_pad_fine_step)) - 1)}]
    } else {
      set fine [expr {max(0, int(round($deficit / $clock_pad_fine_step)))}]
    }
    for {set index 0} {$index < $fine} {incr index} {
      add_pad $gate $pad_fine
    }
    dict incr counts fine $fine
  }
  set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
  if {$latest ne "ungated"} {
    set latest [$latest getName]
  }
  puts [format "branch balance pass %d: %d branches, latest %s at %.1f ps, target %.1f ps, %d cells" $pass \
    [dict size $means] $latest [dict get $means [lindex [lsort -real -stride 2 -index 1 $means] end-1]] $target $padded]
}
set after 0
dict for {gate side} $sides {
  if {$side eq "after"} {
    incr after
  }
}
estimate_parasitics -placement
set means [dict map {gate pins} $branches {branch_mean $pins}]
set low [tcl::mathfunc::min {*}[dict values $means]]
set high [tcl::mathfunc::max {*}[dict values $means]]
puts [format "branch padding: %d branches after their gate, %d ahead; %s cells; branch means %.1f to %.1f ps" \
  $after [expr {[dict size $sides] - $after}] $counts $low $high]

# TRUNK RULE
# The double-spacing rule stays on the nets ahead of the clock gates. The gated trees are short and
# local, and their rules had global routing disable them one by one in the crowded lanes (run 6).
set trunk [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set trunk $net 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set cell [[$pin getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$cell getName]]} {
      set output [[$pin getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $trunk [$output getNet]]} {
        lappend pending [$output getNet]
      }
    }
  }
}
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[dict exists $trunk $net]} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "clock rules: $kept trunk nets keep theirs, $dropped gated tree nets drop theirs"

# SCAN ORDER
# The new shift hops can be long, so their slew and load are repaired at once (run 6 left 941 scan
# inputs over the slew limit).
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_design

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
check_constrained
report_stage 4_cts
save_stage 4_cts

# LATE AND EARLY LEAVES
# Sourced by the ECO stage on a routed database with extracted parasitics loaded at both corners.
#
# The clock tree stage balances its branches on placement parasitics, which read the long tree nets
# short. In run 9 the tree stage estimated the latest port register 17.3 ps after the mean arrival of
# all registers, and extraction found 30.7 ps (plan limit 30 ps): the three leaves of the stream
# unit's registers at x = 21 to 30 um hang on one BUFx12 at x = 66 um, which also drives three local
# leaves and a load cell, so their inputs see 52 ps of slew. Sizing that buffer up to BUFx16f moved its
# leaves 7 ps earlier on the extracted parasitics; BUFx24 gained only 4 ps, since its own input load
# slows the buffer ahead of it, and a larger leaf buffer gained nothing.
#
# The ungated registers' tree spans the strip from a root near its centre, and the stage takes the
# builder's delay buffers out, so its leaves nearest the root come early. In run 10 the leaves of the
# sequencer, copy 0's read address and the product buffer at x = 200 to 220 um arrived at 441 ps,
# 41.4 ps before the mean of 482.4 ps (the product buffer's out_data[25] is a port register).
#
# So each leaf buffer whose registers arrive, on average at the slow corner, more than
# $eco_clock_late ps after the mean of all register and bank clock pins has the tree buffer that drives
# it sized up one step, and each leaf more than as much before it gets one delay buffer ahead of it
# (the clock tree stage's branch padding cell, about 24 ps at SS), at most once a round each. The
# ECO's legalization and rerouting then treat them as any resized or new cell.
set clock_steps [dict create BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set clock_pad_master [[ord::get_db] findMaster $clock_root_buffer]

proc clock_sinks {} {
  global sram
  set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == clk"]
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "late leaves: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc late_leaves {} {
  global block clock_steps clock_pad_master eco_clock_late round

  set sinks [clock_sinks]
  if {![llength $sinks]} {
    error "late leaves: no register clock pins found"
  }
  set mean [mean_arrival $sinks]

  # Each leaf buffer (a tree buffer that drives registers) with its registers' clock pins.
  set leaves [dict create]
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^clkbuf_} [[$other getInst] getName]]} {
        dict lappend leaves [[$other getInst] getName] $pin
      }
    }
  }

  set parents [dict create]
  set early_leaves {}
  dict for {leaf pins} $leaves {
    set late [expr {[mean_arrival $pins] - $mean}]
    if {$late < -$eco_clock_late} {
      puts [format "early leaves round %d: %s %+.1f ps from the mean (%d pins)" $round $leaf $late [llength $pins]]
      lappend early_leaves [$block findInst $leaf]
      continue
    }
    if {$late <= $eco_clock_late} continue
    set input [[[$block findInst $leaf] findITerm A] getNet]
    foreach other [$input getITerms] {
      if {[$other isOutputSignal]} {
        set parent [$other getInst]
        puts [format "late leaves round %d: %s %+.1f ps from the mean (%d pins), driven by %s (%s)" $round $leaf \
          $late [llength $pins] [$parent getName] [[$parent getMaster] getName]]
        dict set parents [$parent getName] $parent
      }
    }
  }

  set sized 0
  foreach parent [dict values $parents] {
    set master [[$parent getMaster] getName]
    if {![dict exists $clock_steps $master]} {
      puts "late leaves round $round: [$parent getName] is $master already, left as it is"
      continue
    }
    replace_cell [$parent getName] [dict get $clock_steps $master]
    incr sized
  }
  set padded 0
  foreach leaf $early_leaves {
    set input [$leaf findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $clock_pad_master clock_eco_pad_${round}_$padded]
    $buffer setSourceType TIMING
    set pad_net [odb::dbNet_create $block clock_eco_pad_net_${round}_$padded]
    $pad_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr padded
  }
  # The new nets have no extracted parasitics until the reroute, as for any buffer that repair adds.
  set after [mean_arrival $sinks]
  puts [format "late leaves round %d: mean arrival %.1f ps, %d tree buffers sized up, %d early leaves padded, mean then %.1f ps" \
    $round $mean $sized $padded $after]
  return [expr {$sized + $padded}]
}

source flow/settings.tcl
set ::clock_tree_built 1

# ELECTRICAL PASS
# Run after the hold pass, on its database and extracted parasitics, and written over them. The rounds
# repair slew and load 5% under their limits, but the reroutes after them can take a net past the limit
# again: in run 15 the scan enable net of lane 1's gate clones, one BUFx24 with 69 loads, read 331 ps
# at the gates' SE pins against 320 ps, and pair_held[33] 321 ps, after the second round had left them
# under 304 ps. This pass repairs only the nets over their limits, then hold in both modes as the hold
# pass does, and reroutes only the nets of the cells that it adds, resizes or moves. With nothing over
# a limit it changes nothing and writes the database again as it read it.
set round electrical
set stage 7_eco
read_liberties
read_db $build/$stage.odb
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
read_constraints
set_cell_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage 7_electrical_before

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::teeStringEnd]
set over [regexp -all {\(VIOLATED\)} $violations]
puts "electrical pass: $over pins or nets over their limits"

if {$over} {
  # PLACEMENT BEFORE
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental

  # REPEATERS
  # The resizer times new and changed nets on estimates, which read the scan enable net above at 260 ps
  # after global routing and 85 ps after placement, against 340 ps extracted at FF, so repair_design
  # leaves it alone. Each net that the extracted timing finds over a limit therefore gets a repeater
  # on the extracted figures: a BUFx12 halfway from the driver to the centre of the farther half of
  # the net's loads, which it then drives.
  set repeaters 0
  set nets [dict create]
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violations] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "electrical pass: no single pin $pin_name"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "electrical pass: net $name has no single driver"
    }
    set driver_term [sta::sta_to_db_pin $driver]
    lassign [$driver_term getAvgXY] found driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
    set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins [lmap load $far {lindex $load 3}] \
      -location [list $x $y] -buffer_name electrical_repeater_$repeaters -net_name electrical_net_$repeaters
    puts [format "electrical pass: repeater %d on %s at (%.1f, %.1f) um for %d of %d loads" $repeaters $name $x $y \
      [llength $far] [llength $loads]]
    incr repeaters
  }

  # RESIZER
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $hold_margin
  read_sdc constraints/shift.sdc
  repair_timing -hold -hold_margin $hold_margin
  read_constraints

  # LEGALIZATION
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES TO REDO
  # As in the ECO rounds: the changed nets and every other net of each cell that they reach.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set touched $changed
  foreach net [dict values $changed] {
    foreach pin [$net getITerms] {
      foreach other [[$pin getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial]} {
          dict set touched [$other_net getName] $other_net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "electrical pass: [dict size $changed] changed nets, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/7_electrical_congestion.rpt

  # DETAILED ROUTE WITH RETRIES
  # DRT-1231 on a pin that no change touched: that pin's nets are routed again too.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/7_electrical_drc.rpt -droute_end_iter 64 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= $eco_route_retries || ![llength $pins]} {
      error "electrical pass: detailed route failed: $message"
    }
    foreach {line pin_name} $pins {
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL"} {
        error "electrical pass: no instance for $pin_name"
      }
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

  # FILL
  filler_placement $fill_cells
  global_connect
  check_supplies
  check_placement -verbose
}

# DATABASE
save_stage $stage
write_def $build/$stage.def
write_verilog $build/$stage.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.spef
}
report_stage 7_electrical
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violations [utl::teeStringEnd]
set left [regexp -all {\(VIOLATED\)} $violations]
if {$left} {
  error "electrical pass: $left pins or nets still over their limits"
}

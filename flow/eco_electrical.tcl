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

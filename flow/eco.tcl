source flow/settings.tcl
set ::clock_tree_built 1

# ROUND
# Each round runs in a session of its own, from the database of the one before, because extraction
# drops the router's patches from the database it reads (run 8, whose rounds shared one session, lost
# them all: 22,721 M2 min-area markers at sign-off).
#
# After the last round comes a hold pass (ECO_ROUND=hold), which repairs only hold, in each mode, on the
# last round's extracted parasitics, and writes the database that is handed off. In run 11 the last
# round rerouted the net of an inverter ahead of u_decoder/cfg_coef[8] after that round's hold repair
# had run, and extraction then read -8.3 ps of hold at FF where the first round had left +26.8 ps.
# The hold pass reroutes only the nets of the cells that it adds or moves, so that the last reroute
# comes after the last hold repair.
set round $::env(ECO_ROUND)
set hold_pass [expr {$round eq "hold"}]
if {$hold_pass} {
  set start 7_eco_$eco_rounds
  set target 7_eco
} else {
  set start [expr {$round == 1 ? "6_final" : "7_eco_[expr {$round - 1}]"}]
  set target 7_eco_$round
}
# The port budgets count from the register nearest the mean clock arrival at both corners, which the
# SDC finds from the timing it reads in. Read before the parasitics, as in the other stages, it saw the
# tree without its wires: run 9's ECO took a register 290.5 ps late at FF where sign-off, one corner a
# session, took one at 276.7 ps, so the ECO read 14.4 ps of hold at rec_data[52] and sign-off 0.6 ps.
# The extracted parasitics are therefore read first (the kit has one set of extraction rules, so one
# SPEF serves both corners); with them the ECO takes a register at 276.5 ps and reads 0.4 ps there.
read_liberties
read_db $build/$start.odb
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/$start.spef
}
read_constraints
set_cell_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco round $round: port budgets count from [array names ::clock_arrival::chosen]"
report_stage 7_${round}_before

# DETAILED ROUTE WITH RETRIES
# On a routed database the router can stop on a pin that no change touched, with no access point
# for it (DRT-1231; run 7, an SE pin in register file copy 1). That pin's nets are routed again too,
# and the router runs once more, at most $eco_route_retries times.
# HOLD ENDPOINTS
# The endpoints under the hold margin at each corner, in each mode, as the log's record of what the
# round found and left. The shift view here does not time the registers behind the clock gates: with
# scan_en held at 1 on the gates' SE pins, OpenSTA passes no clock edge through them, while sign-off
# times them. In run 11 this view read nothing under 10 ps at FF in shift mode, where sign-off read
# -8.3 ps at u_decoder/cfg_coef[8]. The functional view, with scan_en free, times those registers'
# data and scan inputs alike, and a hold check does not depend on the period, so its repair covers them.
proc report_hold_endpoints {when} {
  global round hold_margin
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      read_sdc constraints/shift.sdc
    }
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 20 \
        -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1.0}] -sort_by_slack]
      set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "eco round $round $when: $mode $corner hold endpoints under $hold_margin ps: [llength $paths], worst $worst ps"
      foreach path $paths {
        puts [format "  %+.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$mode eq "shift"} {
      read_constraints
    }
  }
}

proc route_changed {round} {
  global block build eco_route_retries
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $build/reports/7_eco_${round}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= $eco_route_retries || ![llength $pins]} {
      error "eco round $round: detailed route failed: $message"
    }
    set nets 0
    foreach {line pin_name} $pins {
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco round $round: no instance $inst_name for the pin that the router could not reach"
      }
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      puts "eco round $round: $pin_name had no access point; $nets nets of $inst_name to route again"
    }
  }
}

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Timing is repaired on the extracted parasitics, with incremental global routing for what changes.
# New nets have no extracted parasitics until they are routed (EST-0027), and routing them cost the
# port path 7.5 ps in a trial of a second round on run 7, so setup is repaired to a margin.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
report_hold_endpoints before
if {!$hold_pass} {
  source flow/eco_clock.tcl
  late_leaves
  # Slew and load are repaired 5% under their limits, for the same reason as setup: the reroute after
  # repair moves neighbours' coupling, and run 10 ended with one net, 105 um from an AO21x1 to
  # pair_held[19], at 320.1 ps against 320 ps at SS.
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
}
# Hold repair keeps setup slack (repair_timing does not trade it unless told to).
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE
# Shift holds scan_en high and has its own port delays, so its hold checks are repaired in their own turn.
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin $hold_margin
read_constraints

# LEGALIZATION
# Cells that kept their master stay where they are, so that only new and resized cells move.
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
# The nets of new, resized or moved cells are routed again, and with them every other net of each
# cell that those nets reach, its clock too: a kept wire of the same cell can hold the only access
# point of a pin that the new route must reach. In trials of this stage on run 7's database, the
# router stopped on DRT-1231 at the scan enable pin of a register file flop, first with only the
# changed nets rerouted and again with all of that flop's nets but its clock; with its clock net
# rerouted too it went on. Every other wire stays as it was (run 7 routed every wire again and its
# clock trunk moved, which left hold misses of up to 7.4 ps at FF).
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
puts "eco round $round: [dict size $changed] changed nets"
puts "eco round $round: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_${round}_congestion.rpt
route_changed $round

# FILL
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# DATABASE
# Extraction drops the router's patches, so the database and DEF are written first.
save_stage $target
write_def $build/$target.def
write_verilog $build/$target.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$target.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$target.spef
}
report_stage 7_${round}_eco
report_hold_endpoints after

# MACHINE
set_thread_count 8

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set flavors {L SL}
set sram fakeram_256x64

# DESIGN
set design jambolan_mcc
# A trial run can take its stage databases from a folder of its own.
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set func_sdc constraints/func.sdc

# FLOORPLAN
set start_utilization 0.53
set core_width 458.622                 ;# frozen outline, die 460.782 x 65.340 um
set core_height 61.020
set core_margin_x 1.08                 ;# 20 sites
set core_margin_y 2.16                 ;# eight rows, and a multiple of the M4 pitch
set site asap7sc7p5t

# MACROS
set bank_channel 14.04                 ;# between the pin edges of a pair
set macro_halo 1.08
set channel_density 40                 ;# percent, limit of the floorplan check

# PINS
set pin_layer_north_south M5
set pin_layer_west M4

# POWER GRID
set rail_width 0.018
set strap_width 1.6                    ;# M8 and M9
set strap_spacing 0.4
set strap_pitch 10.0                   ;# M9, so that each bank meets both nets
set bank_strap_pitch 10.0              ;# M8 over the banks
set sram_strap_width 0.12              ;# M5 over the banks
set sram_strap_pitch 5.4

# PLACEMENT
set regfile_density 50                 ;# percent, cap over the file's slice
# Each copy's slice is sized from its synthesized area. The tree, repair and the ECO's hold buffers
# add about 7 points: run 9 ended with copy 1 at 0.5504 against the floorplan check's 0.55 (cap + 5).
set regfile_fill 0.47                  ;# cell area over the slice, below the cap

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_sinks 64                ;# registers on one clock gate at most
set clock_leaf_offset 5.0              ;# um, from a leaf buffer to its registers' centre at most
set clock_stray_distance 30.0          ;# um, from a leaf buffer to a register before it looks for a nearer leaf
set hold_margin 10                     ;# ps, for flat timing at the top
# Branch padding: a delay cell, and a driver where the padding goes behind a gate (steps at SS)
set clock_pad_fine HB1xp67_ASAP7_75t_L
set clock_pad_fine_step 20.0
set clock_pad_driver BUFx4_ASAP7_75t_L
set clock_pad_driver_step 25.0
set clock_pad_after_slack 150.0        ;# ps of enable setup slack before the padding may go behind a gate

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7
set routing_adjustment 0.25

# FINISH
set final_stage 7_eco                  ;# the ECO stage's database is the one handed off
set eco_rounds 2                       ;# repair rounds on the routed database
set eco_setup_margin 10                ;# ps, for what rerouting the changed nets costs
set eco_clock_late 25.0               ;# ps, a leaf this late after the mean has its driver sized up
set eco_route_retries 5                ;# reroutes that may each add a pin's nets after DRT-1231
# Each flavour fills its own gaps (DPL-0050 with LVT fill alone).
set fill_cells {}
foreach flavor $flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# KIT FILES
proc read_lefs {} {
  global platform flavors sram

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram.lef
}

proc read_liberties {} {
  global platform flavors sram

  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavor $flavors {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
  global func_sdc

  utl::teeStringBegin
  read_sdc $func_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    error "$func_sdc: $problem"
  }

  # The flow times shift paths at the functional clock, so scan_en and test_mode stay free. Both
  # change only between shift cycles, so their own paths get the shift period, not a fanout tree at 938 ps.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
  # Both sign-off modes hold them constant, so their own hold checks exist only here and get no buffers.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

proc set_parasitics {} {
  global platform

  source $platform/setRC.tcl
  # The platform models clock wires at 51 ohm/um, but the tree is routed on M5 and above.
  set_wire_rc -clock -layer M5
}

proc set_cell_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* ICGx*DC_ASAP7*}
}

# STAGE DATABASES
proc open_stage {name} {
  global build

  read_liberties
  read_db $build/$name.odb
  read_constraints
  set_parasitics
  set_cell_use
}

proc save_stage {name} {
  global build

  write_db $build/$name.odb
}

# STRUCTURE CHECKS
# An endpoint that neither a clock nor a path delay reaches stops the stage, as it would fail at sign-off.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set report [utl::teeStringEnd]
  set unconstrained {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports $name]
    }
    if {![llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}

# Every supply pin of every cell must be on VDD or VSS, and each net must reach its M9 pins.
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# The banks must be fixed, inside the core, on the manufacturing grid and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}

# FLOORPLAN REGIONS
# Units that share the east region, west to east: the sequencer, then each lane after its register file copy.
proc east_units {} {
  set units {u_sequencer}
  for {set lane 0} {[llength [find_unit_insts [lane_unit $lane]]]} {incr lane} {
    lappend units [copy_unit $lane] [lane_unit $lane]
  }
  return $units
}

# Synthesis keeps the generate scope in the name, with its brackets escaped.
proc lane_unit {lane} {
  return "lanes\\\[$lane\\\].u_lane"
}

proc copy_unit {lane} {
  return "u_regfile/copies\\\[$lane\\\].u_copy"
}

proc is_copy_unit {unit} {
  return [string match u_regfile/* $unit]
}

proc find_unit_insts {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $unit/ [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc unit_area {unit} {
  set area 0.0
  foreach inst [find_unit_insts $unit] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Boxes in DBU: the bank band west of the lanes, and one slice of the east region for each unit. Each
# register file copy's slice is sized to fill below its density cap, and the other units share the rest by area.
proc plan_regions {} {
  global bank_channel macro_halo sram regfile_fill

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set sram_master [[ord::get_db] findMaster $sram]
  set pair [expr {2 * [$sram_master getWidth] + round($bank_channel * $dbu)}]
  set east [expr {[$core xMin] + 4 * $pair + round($macro_halo * $dbu)}]
  set regions [dict create banks [list [$core xMin] [$core yMin] $east [$core yMax]]]

  set units [east_units]
  set widths [dict create]
  set copies 0
  set others 0.0
  foreach unit $units {
    if {[is_copy_unit $unit]} {
      dict set widths $unit [expr {round([unit_area $unit] / $regfile_fill / [$core dy])}]
      incr copies [dict get $widths $unit]
    } else {
      set others [expr {$others + [unit_area $unit]}]
    }
  }
  foreach unit $units {
    if {![is_copy_unit $unit]} {
      dict set widths $unit [expr {round(([$core xMax] - $east - $copies) * [unit_area $unit] / $others)}]
    }
  }

  set left $east
  foreach unit $units {
    set right [expr {$left + [dict get $widths $unit]}]
    if {$unit eq [lindex $units end]} {
      set right [$core xMax]
    }
    dict set regions $unit [list $left [$core yMin] $right [$core yMax]]
    set left $right
  }
  return $regions
}

proc fence_name {unit} {
  return [string map {"\\" "" / _ . _ \[ _ \] ""} $unit]
}

proc unit_regions {} {
  set stored [odb::dbStringProperty_find [ord::get_db_block] regions]
  if {$stored eq "NULL"} {
    error "the floorplan regions are not in the database"
  }
  return [$stored getValue]
}

# REPORTS
proc report_stage {name} {
  global build

  file mkdir $build/reports
  set report $build/reports/$name.txt
  set out [open $report w]
  set block [ord::get_db_block]

  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * [core_utilization]}]]

  foreach group {clk regfile} {
    set paths [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $out "setup_slack_${group}_ps $slack"
  }
  puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  close $out

  set in [open $report]
  puts [read $in]
  close $in
}

# Cells, taps and macros over the core, as signoff counts it.
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK" || ([string match CORE* $type] && $type ne "CORE_SPACER")} {
      set box [$inst getBBox]
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {$used / ([$core dx] * double([$core dy]))}]
}

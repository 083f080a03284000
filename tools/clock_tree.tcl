source flow/settings.tcl
set_thread_count 2

set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
# The plan's figures (plan, Clocks and constraints): every port register within 30 ps of the mean
# arrival at all registers, which the port budgets count from, and 100 ps across all registers and
# 550 ps of mean insertion at the slow corner, as a balanced tree of this structure gives.
set skew_limit 100.0                   ;# ps, across all registers
set port_offset_limit 30.0             ;# ps, from a port register to the mean of all registers
set insertion_limit 550.0              ;# ps, mean arrival at the slow corner

foreach file [list $database {*}$spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}

# ONE CORNER
# With both corners loaded, generated latencies mix them, so each corner is read in a session of its own.
set tag [dict get {slow SS fast FF} $corner]
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$sram.lib

set ::clock_tree_built 1
read_db $database
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ARRIVALS
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  if {![llength $values]} {
    error "no register clock pins found"
  }
  return [lsort -real -index 0 $values]
}

proc summary {label values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set first [lindex $values 0]
  set last [lindex $values end]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts [format "%-16s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" $label [llength $values] \
    [lindex $first 0] [expr {$sum / [llength $values]}] [lindex $last 0] $skew]
  puts "    earliest [lindex $first 1]"
  puts "    latest   [lindex $last 1]"
  return [list $skew [expr {$sum / [llength $values]}]]
}

set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram"] -filter "name == clk"]
if {[llength $bank_pins] != 8} {
  error "found [llength $bank_pins] bank clock pins, not 8"
}
lassign [summary "all registers" [arrivals [concat $register_pins $bank_pins]]] skew mean

# TREE CELLS
# Every cell on a register's clock path is a clock gate or a cell that the clock tree stage placed (source
# type TIMING), so that the builder balanced it. A buffer from anywhere else delays its registers unseen.
set gate_clock_pins [dict create]
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  set pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
  dict set gate_clock_pins [[sta::sta_to_db_inst $gate] getName] [get_property $pin lib_pin_name]
}

set foreign_cells [dict create]
proc foreign_cell {net} {
  global foreign_cells gate_clock_pins
  set key [$net getName]
  if {[dict exists $foreign_cells $key]} {
    return [dict get $foreign_cells $key]
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  set found ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[dict exists $gate_clock_pins [$inst getName]]} {
      set found [foreign_cell [[$inst findITerm [dict get $gate_clock_pins [$inst getName]]] getNet]]
    } elseif {[llength $inputs] == 1 && [$inst getSourceType] eq "TIMING"} {
      set found [foreign_cell [[lindex $inputs 0] getNet]]
    } else {
      set found $inst
    }
  }
  dict set foreign_cells $key $found
  return $found
}

set foreign {}
foreach pin [concat $register_pins $bank_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set cell [foreign_cell [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$cell ne ""} {
    lappend foreign [list [get_full_name $pin] $cell]
  }
}

# PORT REGISTERS
# The registers that take a data port or drive one, found from the timing paths through those ports.
proc path_cells {paths side} {
  set cells {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  return [dict values $cells]
}

set data_inputs [get_ports {rec_valid rec_data[*] pld_valid pld_data[*] swp_ready prd_ready}]
set data_outputs [get_ports {rec_ready pld_ready swp_valid swp_data[*] prd_valid prd_data[*]}]
# A second search frees the paths of the first, so each is read before the next.
set port_cells [path_cells [find_timing_paths -from $data_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint]
lappend port_cells {*}[path_cells [find_timing_paths -to $data_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] startpoint]
if {![llength $port_cells]} {
  error "no port registers found"
}
set port_pins [get_pins -of_objects $port_cells -filter "is_clock == 1"]
set port_arrivals [arrivals $port_pins]
lassign [summary "port registers" $port_arrivals] port_skew port_mean
set port_offset 0.0
foreach value $port_arrivals {
  if {abs([lindex $value 0] - $mean) > abs($port_offset)} {
    set port_offset [expr {[lindex $value 0] - $mean}]
    set port_worst [lindex $value 1]
  }
}
puts [format "port registers   offset from the mean of all registers up to %+.1f ps at %s" $port_offset $port_worst]

# LIMITS
set failures 0
if {$skew > $skew_limit} {
  puts [format "FAIL  %s skew across registers %.1f ps, limit %.1f" $corner $skew $skew_limit]
  incr failures
}
if {abs($port_offset) > $port_offset_limit} {
  puts [format "FAIL  %s port register %.1f ps from the mean of all registers, limit %.1f" $corner $port_offset \
    $port_offset_limit]
  incr failures
}
foreach item [lrange $foreign 0 9] {
  lassign $item pin cell
  puts [format "FAIL  %s clock of %s passes %s (%s), which the clock tree stage did not place" $corner $pin \
    [$cell getName] [[$cell getMaster] getName]]
}
if {[llength $foreign]} {
  puts "      [llength $foreign] register clock pins behind such cells"
  incr failures
}
if {$corner eq "slow" && $mean > $insertion_limit} {
  puts [format "FAIL  slow mean insertion %.1f ps, limit %.1f" $mean $insertion_limit]
  incr failures
}
if {$failures} {
  error "$failures clock tree limits missed at $corner"
}
puts "clock tree within limits at $corner"

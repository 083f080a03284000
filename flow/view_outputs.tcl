# OUTPUT TABLES OF THE TIMING MODELS
# Sourced by flow/views.tcl in a session of its own for one corner, with the block, the model constraints
# and the SPEF loaded, and $written the model from write_timing_model.
#
# write_timing_model gives each output one clock-to-output, taken from the late paths, so a parent that
# times hold with it sees the block's outputs change later than they do (up to 19.8 ps at SS in release
# 1.1).
#
# Here the block is timed afresh at the load of the functional SDC on each output, without derates as
# the model is written, and each output's delay tables are moved by a constant for each transition, so
# that at that load they give the block's own arrival. A parent reads a table at its own load plus the
# pin's capacitance in the model, which write_timing_model takes from the block's wire to the pin, so
# the tables are read here at that sum too.
#   jambolan_mcc_CORNER.lib        late arrivals, for setup (OpenSTA: read_liberty, or read_liberty -max)
#   jambolan_mcc_CORNER_early.lib  early arrivals, for hold (OpenSTA: read_liberty -min)
# The late and early paths share the output's driving cell and its wire to the pin, so the tables keep
# write_timing_model's slope over the load. Everything else, the transition tables too, is its own.

unset_timing_derate

proc output_arrivals {outputs side edge} {
  set found {}
  set paths [find_timing_paths -${edge}_to $outputs -path_delay $side \
    -group_path_count [expr {2 * [llength $outputs]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set port [get_full_name [get_property $path endpoint]]
    dict set found $port [get_property [lindex [get_property $path points] end] arrival]
  }
  return $found
}

# Linear in the load, as a one-index table is read; beyond its ends, along the end segment.
proc table_value {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $loads [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $loads $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set outputs [all_outputs]
set output_names [lsort [lmap port $outputs {get_full_name $port}]]

set in [open $written]
set text [read $in]
close $in

# Each output's capacitance and delay tables, as write_timing_model wrote them.
set tables {}
set capacitances {}
set pin ""
set arc ""
set loads {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set arc ""
  } elseif {$pin in $output_names && $arc eq "" && [regexp {^\s*capacitance : ([-0-9.e]+);} $line -> capacitance]} {
    dict set capacitances $pin $capacitance
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> arc]} {
  } elseif {$pin in $output_names && $arc in {cell_rise cell_fall} && [regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set loads [lmap value [split $index ,] {string trim $value}]
  } elseif {$pin in $output_names && $arc in {cell_rise cell_fall} && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    if {[llength [split $values ,]] != [llength $loads] || [llength $loads] < 2} {
      error "$written: the $arc table at $pin has [llength [split $values ,]] values for [llength $loads] loads"
    }
    dict set tables $pin $arc [list $loads [lmap value [split $values ,] {string trim $value}]]
  }
}

# The block's late and early arrival at each output, rise and fall, and the shift of each table.
set arrivals {}
foreach {arc edge} {cell_rise rise cell_fall fall} {
  foreach side {max min} {
    dict set arrivals $side $arc [output_arrivals $outputs $side $edge]
  }
}
set shifts {}
set late_worst {0.0 ""}
set gap_worst {0.0 ""}
foreach port $outputs {
  set pin [get_full_name $port]
  if {![dict exists $capacitances $pin]} {
    error "$written gives no capacitance at $pin"
  }
  set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $capacitances $pin]}]
  foreach arc {cell_rise cell_fall} {
    if {![dict exists $tables $pin $arc]} {
      error "$written has no $arc table at $pin"
    }
    lassign [dict get $tables $pin $arc] loads values
    set model_value [table_value $loads $values $load]
    foreach side {max min} {
      if {![dict exists $arrivals $side $arc $pin]} {
        error "no $side path to $pin for $arc"
      }
      set shift [expr {[dict get $arrivals $side $arc $pin] - $model_value}]
      dict set shifts $side $pin $arc $shift
    }
    set late_shift [dict get $shifts max $pin $arc]
    if {abs($late_shift) > abs([lindex $late_worst 0])} {
      set late_worst [list $late_shift "$pin $arc"]
    }
    set gap [expr {$late_shift - [dict get $shifts min $pin $arc]}]
    if {$gap < 0} {
      error [format "%s %s: the early arrival is %.1f ps after the late one" $pin $arc [expr {-$gap}]]
    }
    if {$gap > [lindex $gap_worst 0]} {
      set gap_worst [list $gap "$pin $arc"]
    }
  }
}

# Both models: write_timing_model's text, renamed, with each output's delay values moved.
proc write_model {text library path side shifts output_names} {
  set lines {}
  set pin ""
  set arc ""
  foreach line [split $text \n] {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> arc]} {
    } elseif {$pin in $output_names && $arc in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set shift [dict get $shifts $side $pin $arc]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]$tail
    }
    lappend lines $line
  }
  set out [open $path w]
  puts -nonewline $out [join $lines \n]
  close $out
}

write_model $text jambolan_mcc_$corner $views/jambolan_mcc_$corner.lib max $shifts $output_names
write_model $text jambolan_mcc_${corner}_early $views/jambolan_mcc_${corner}_early.lib min $shifts $output_names
puts [format "%s late model: %d outputs; write_timing_model's tables moved by up to %+.1f ps (%s)" \
  $corner [llength $output_names] {*}$late_worst]
puts [format "%s early model: clock-to-output up to %.1f ps shorter than the late model's (%s)" $corner {*}$gap_worst]

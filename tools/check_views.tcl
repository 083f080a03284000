source flow/settings.tcl
set_thread_count 4

set corner $::env(VIEWS_CORNER)
set views $build/views
set database $build/$final_stage.odb
set spef $build/$final_stage.spef
set lef_file $views/jambolan_mcc.lef
set liberty_file $views/jambolan_mcc_$corner.lib
set early_file $views/jambolan_mcc_${corner}_early.lib
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$build/checks/views/$corner"}]
set tolerance 10.0                     ;# ps, model against the block
set obstructed {M1 M2 M3 M4 M5 M6 M7}
# Every signal port is compared but these: the clock itself, rst_n, which the flow bounds by a path
# delay alone, and the two test controls, which the model leaves free and without hold checks.
set uncompared {clk rst_n scan_en test_mode}
file mkdir $work

foreach file [list $database $spef $lef_file $liberty_file $early_file] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
if {[info exists ::env(VIEWS_CASE)] && $::env(VIEWS_CASE) ne ""} {
  source $::env(VIEWS_CASE)
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# BLOCK
set tag [dict get {slow SS fast FF} $corner]
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$sram.lib
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ABSTRACT
# The LEF goes into a database of its own, with the kit's technology, as the parent will read it.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $lef_db $lef_file
set master [$lef_db findMaster jambolan_mcc]
if {$master eq "NULL"} {
  error "$lef_file has no macro jambolan_mcc"
}
set lef_dbu [[$lef_db getTech] getDbUnitsPerMicron]

proc microns {value unit} {
  return [expr {double($value) / $unit}]
}

foreach {name block_size lef_size} [list width [$die dx] [$master getWidth] height [$die dy] [$master getHeight]] {
  set block_um [microns $block_size $dbu]
  set lef_um [microns $lef_size $lef_dbu]
  if {abs($block_um - $lef_um) > 0.001} {
    fail [format "abstract %s %.3f um, block %.3f um" $name $lef_um $block_um]
  }
}

set block_pins [llength [$block getBTerms]]
set lef_pins [llength [$master getMTerms]]
if {$lef_pins != $block_pins} {
  fail "abstract has $lef_pins pins, block $block_pins"
}

# Each port must be in the abstract on its own layer and at its own place.
proc pin_shapes {pins method unit} {
  set shapes {}
  foreach pin $pins {
    foreach box [$pin $method] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [$layer getName] [microns [$box xMin] $unit] [microns [$box yMin] $unit] \
        [microns [$box xMax] $unit] [microns [$box yMax] $unit]]
    }
  }
  return [lsort $shapes]
}

set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "abstract pin $name is missing"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail "abstract pin $name is [$mterm getSigType], block [$bterm getSigType]"
  }
  set block_shapes [pin_shapes [$bterm getBPins] getBoxes $dbu]
  set lef_shapes [pin_shapes [$mterm getMPins] getGeometry $lef_dbu]
  if {![llength $lef_shapes]} {
    fail "abstract pin $name has no shape on a layer"
  } elseif {$lef_shapes ne $block_shapes} {
    fail "abstract pin $name is at [lindex $lef_shapes 0], block [lindex $block_shapes 0]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
  }
}
if {$supplies < 2} {
  fail "block has $supplies supply pins, not VDD and VSS"
}

# Signal layers must be obstructed over the whole core.
set core [$block getCoreArea]
foreach layer $obstructed {
  set covered 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    if {[microns [$box xMin] $lef_dbu] <= [microns [$core xMin] $dbu] && [microns [$box yMin] $lef_dbu] <= [microns [$core yMin] $dbu]
        && [microns [$box xMax] $lef_dbu] >= [microns [$core xMax] $dbu] && [microns [$box yMax] $lef_dbu] >= [microns [$core yMax] $dbu]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "abstract does not obstruct $layer over the core"
  }
}
puts [format "abstract: %.3f x %.3f um, %d pins, %d supply pins, obstructions on %s" \
  [microns [$master getWidth] $lef_dbu] [microns [$master getHeight] $lef_dbu] $lef_pins $supplies [join $obstructed ,]]

# NETLISTS
# The functional netlist holds every instance but fill, decap and taps, and the physical one all of them.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set functional_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] 1
  if {[$master getType] ni $physical_types} {
    incr functional_count
  }
}
set all_count [llength [$block getInsts]]
foreach {name expected} [list jambolan_mcc.v $functional_count jambolan_mcc_physical.v $all_count] {
  set in [open $views/$name]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^ (\S+) } $line -> master] && [dict exists $masters $master]} {
      incr found
    }
  }
  close $in
  if {$found != $expected} {
    fail "$name has $found instances, the database $expected"
  }
}
puts "netlists: $functional_count functional instances, $all_count with fill, decap and taps"

# COMPARISON CONSTRAINTS
# Clock, uncertainty, port delays and loads of the functional SDC, counted from the clock edge at the pin.
# Drivers and derates stay out on both sides, because the model was written without them.
set compare_sdc $work/compare.sdc
set out [open $compare_sdc w]
puts $out "set outside {-clock clk}"
set source [open $func_sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load)\M} $line]} {
    puts $out $line
  }
}
close $source
close $out

# BLOCK TIMING
read_sdc $compare_sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc worst_slack {args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc port_slacks {inputs outputs} {
  set slacks {}
  foreach port $inputs {
    dict set slacks "setup $port" [worst_slack -from [get_ports $port] -path_delay max]
    dict set slacks "hold $port" [worst_slack -from [get_ports $port] -path_delay min]
  }
  foreach port $outputs {
    dict set slacks "late $port" [worst_slack -to [get_ports $port] -path_delay max]
    dict set slacks "early $port" [worst_slack -to [get_ports $port] -path_delay min]
  }
  return $slacks
}

set named_inputs {}
set named_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $uncompared} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend named_inputs [$bterm getName]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend named_outputs [$bterm getName]
  }
}
set block_slacks [port_slacks $named_inputs $named_outputs]

# The model's insertion is the spread of the clock's arrival at the register and bank clock pins.
set insertion {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  foreach side {min max} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {![dict exists $insertion $side] || ($side eq "min" ? $arrival < [dict get $insertion $side] : $arrival > [dict get $insertion $side])} {
      dict set insertion $side $arrival
    }
  }
}

# MODEL TIMING
# The model is timed around one instance in a wrapper of the same ports, in a separate OpenSTA.
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $direction $index]
  } else {
    dict set buses $name [list [list $direction ""]]
  }
}
set wrapper $work/wrapper.v
set out [open $wrapper w]
puts $out "module jambolan_mcc_wrapper ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name bits} $buses {
  set direction [lindex $bits 0 0]
  if {[lindex $bits 0 1] eq ""} {
    puts $out "  $direction $name;"
  } else {
    set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
    puts $out "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $out "  jambolan_mcc u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

set script $work/model.tcl
set out [open $script w]
puts $out [list read_liberty -max $liberty_file]
puts $out [list read_liberty -min $early_file]
puts $out [list read_verilog $wrapper]
puts $out "link_design jambolan_mcc_wrapper"
puts $out [list read_sdc $compare_sdc]
puts $out "set_propagated_clock \[all_clocks\]"
puts $out [list proc worst_slack {args} [info body worst_slack]]
puts $out [list proc port_slacks {inputs outputs} [info body port_slacks]]
puts $out "dict for {key slack} \[port_slacks [list $named_inputs] [list $named_outputs]\] {puts \"slack \$key \$slack\"}"
close $out
set model_log $work/model.log
if {[catch {exec sta -no_init -no_splash -exit $script > $model_log 2>@1} message]} {
  error "OpenSTA on the model failed: $message (see $model_log)"
}

set model_slacks {}
set in [open $model_log]
foreach line [split [read $in] \n] {
  if {[regexp {^slack (setup|hold|late|early) (\S+) (\S*)$} $line -> check port slack]} {
    dict set model_slacks "$check $port" $slack
  } elseif {[regexp {^(Error|\[ERROR)} $line]} {
    error "OpenSTA on the model: $line"
  }
}
close $in

# COMPARISON
# The late model is read for max and the early one for min, as the parent reads them, so the late
# clock-to-output meets setup and the early one hold. Every slack is judged.
puts [format "%-6s %-16s %12s %12s %8s" check port "block slack" "model slack" diff]
dict for {key block_slack} $block_slacks {
  lassign $key check port
  set model_slack [expr {[dict exists $model_slacks $key] ? [dict get $model_slacks $key] : ""}]
  if {$block_slack eq "" || $model_slack eq ""} {
    fail "$corner $check at $port has no path in the [expr {$block_slack eq "" ? "block" : "model"}]"
    continue
  }
  set difference [expr {$model_slack - $block_slack}]
  puts [format "%-6s %-16s %12.1f %12.1f %8.1f" $check $port $block_slack $model_slack $difference]
  if {abs($difference) > $tolerance} {
    fail [format "%s %s at %s: model slack %.1f ps, block %.1f ps, %.1f ps apart (tolerance %.0f)" \
      $corner $check $port $model_slack $block_slack $difference $tolerance]
  }
}

# The clock pin's insertion, read from the model's clock tree path arcs.
set in [open $liberty_file]
set text [read $in]
close $in
set model_pins [regexp -all {\n    pin\("} $text]
set signal_pins [expr {$block_pins - $supplies}]
if {$model_pins != $signal_pins} {
  fail "$corner model has $model_pins pins, the block $signal_pins signal ports"
}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $side]
  if {![regexp $pattern $text -> model_insertion]} {
    fail "$corner model has no $side clock insertion"
    continue
  }
  if {![dict exists $insertion $side]} {
    fail "$corner block has no $side clock arrival at its registers"
    continue
  }
  set block_insertion [dict get $insertion $side]
  puts [format "%-6s %-16s %12.1f %12.1f %8.1f" insertion "clk $side" $block_insertion $model_insertion [expr {$model_insertion - $block_insertion}]]
  if {abs($model_insertion - $block_insertion) > $tolerance} {
    fail [format "%s %s clock insertion: model %.1f ps, block %.1f ps (tolerance %.0f)" \
      $corner $side $model_insertion $block_insertion $tolerance]
  }
}

if {$failures} {
  error "$failures differences between the views and the block at $corner"
}
puts "views agree with the block at $corner within $tolerance ps"

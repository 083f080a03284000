source flow/settings.tcl
set_thread_count 4
set view $::env(VIEW)
set views $build/views
file mkdir $views

# MODE CONSTRAINTS
# Each mode's SDC is written as the flow last read it: on the final database, with both corners and the
# tree's mean arrival resolved to a register pin, so that the copy needs no sign-off script.
if {$view in {func shift}} {
  read_liberties
  set ::clock_tree_built 1
  read_db $build/$final_stage.odb
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $views/jambolan_mcc_$view.sdc
  exit
}

# TIMING MODELS
# Two sessions a corner. VIEW=slow (or fast) writes the model with write_timing_model. VIEW=slow_outputs
# (or fast_outputs) then times the block afresh and writes each output's delay tables from its own late
# and early paths, which gives the model's final form and the early model.
set corner [lindex [split $view _] 0]
set step [expr {[string match *_outputs $view] ? "outputs" : "model"}]
set written $views/work/jambolan_mcc_${corner}_written.lib
file mkdir $views/work

# LIBRARIES
# One corner a session: with both loaded, the fast view takes the slow clock-to-output and hides hold
# at the next level up.
set tag [dict get {slow SS fast FF} $corner]
foreach flavor $flavors {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$sram.lib

# DESIGN
set ::clock_tree_built 1
read_db $build/$final_stage.odb

# MODEL CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, the clock's into the insertion, and
# the parent adds its own driver again. The model is therefore written from a copy of the functional SDC
# without drivers or input slews.
set model_sdc [file tempfile model_sdc_path .sdc]
set source [open $func_sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_input_transition)\M} $line]} {
    puts "left out of the model constraints: $line"
    continue
  }
  puts $model_sdc $line
}
close $source
close $model_sdc
set func_sdc $model_sdc_path
read_constraints
file delete $model_sdc_path
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so both corners read the same SPEF.
read_spef $build/$final_stage.spef

if {$step eq "outputs"} {
  source flow/view_outputs.tcl
  exit
}

# TIMING MODEL
set model $written
write_timing_model -library_name jambolan_mcc_$corner -cell_name jambolan_mcc $model

# The model lists VDD and VSS as plain inputs. They are taken out, so that the cell's pins are those of
# the functional netlist and the parent sees no unconnected input.
set in [open $model]
set text [read $in]
close $in
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    regsub [format {\n    pin\("%s"\) \{[^{}]*\}} [$bterm getName]] $text {} text
  }
}
set out [open $model w]
puts -nonewline $out $text
close $out
if {$corner ne "slow"} {
  exit
}

# ABSTRACT
# The abstract obstructs every layer that holds a shape. Only the metals under the supply pins are kept
# (M1 to M7 for signals, M8 for the straps over the banks), so that the M9 pins stay open to the parent's
# straps and the implant layers stay out.
set abstract $views/jambolan_mcc.lef
write_abstract_lef -bloat_occupied_layers $abstract
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
set in [open $abstract]
set lines {}
set keep 1
set inside 0
foreach line [split [read $in] \n] {
  switch -regexp -matchvar match -- $line {
    {^\s*OBS\s*$} { set inside 1 }
    {^\s*LAYER (\S+) ;} { if {$inside} { set keep [expr {[lindex $match 1] in $obstructed}] } }
    {^\s*END\s*$} { if {$inside} { set inside 0; set keep 1 } }
  }
  if {$keep} {
    lappend lines $line
  }
}
close $in
set out [open $abstract w]
puts -nonewline $out [join $lines \n]
close $out

# NETLISTS
# The functional netlist leaves out fill, decap and taps, which have no function. The physical one keeps
# every instance and its supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/jambolan_mcc.v
write_verilog -include_pwr_gnd $views/jambolan_mcc_physical.v

source flow/settings.tcl
set_thread_count 2

set database $::env(REGFILE_DB)
set sdc $::env(REGFILE_SDC)
set spef [expr {[info exists ::env(REGFILE_SPEF)] ? $::env(REGFILE_SPEF) : ""}]

foreach file [list $database $sdc {*}$spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}

# DESIGN
read_liberties
read_db $database
set block [ord::get_db_block]

# CLOCKS
# Before the tree is built every register hangs on the clk net itself and the clock stays ideal.
set tree_built 1
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] isSequential]} {
    set tree_built 0
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set_parasitics
if {$spef ne ""} {
  read_spef $spef
  set source "SPEF $spef"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
puts "clocks [expr {$tree_built ? "propagated" : "ideal"}], parasitics from the $source"

# REGFILE GROUP
if {![sta::is_path_group_name regfile]} {
  error "path group regfile missing from $sdc"
}

set slacks {}
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_group regfile -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "path group regfile is empty at $corner $check"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "regfile %s %s: slack %.1f ps, %s to %s" $corner $name $slack $start $end]
  dict set slacks $name,$corner $slack
}

if {[dict get $slacks setup,slow] < 0} {
  error [format "regfile setup slack %.1f ps is negative" [dict get $slacks setup,slow]]
}

set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set chains 8

if {![file exists $database]} {
  error "$database does not exist"
}
read_db $database
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}
set block [ord::get_db_block]

# CHAIN TRACE
# Every scan input and scan_out pin reached from a net through buffers and inverters, with the
# number of inverters passed on the way.
proc scan_loads {net inversions} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

set failures 0
set on_chain [dict create]
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set inversions 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind item step
    incr inversions $step
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      set end "a loop at [$item getName]"
      break
    }
    dict set on_chain [$item getName] $chain

    # The scan flop's QN is the inverse of its SI while shifting.
    incr length
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL  chain $chain: $length flops from scan_in\[$chain\], then [expr {$end eq "" ? "an open QN" : $end}]"
    incr failures
    continue
  }
  set inverts [expr {$inversions % 2}]
  puts "chain $chain: $length flops, [expr {$inverts ? "inverting" : "not inverting"}]"
  lappend arguments +length$chain=$length +inverts$chain=$inverts
}

# Flops left off the chains would not be tested by the shift.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "[dict size $on_chain] of $scan_flops scan flops on chains"
if {[dict size $on_chain] != $scan_flops} {
  incr failures
}
if {$failures} {
  error "$failures chain faults in $database"
}

# NETLIST
# Taps, fill and decap have no function and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out
write_verilog -remove_cells $physical $out/jambolan_mcc.v
set file [open $out/chains.args w]
puts $file [join $arguments \n]
close $file

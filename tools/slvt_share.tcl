set database $::env(SLVT_DB)
set limit_pct 35.0

if {![file exists $database]} {
  error "$database does not exist"
}
read_db $database
if {[info exists ::env(SLVT_CASE)] && $::env(SLVT_CASE) ne ""} {
  source $::env(SLVT_CASE)
}

# CELL COUNT
# Logic and tie cells count. Macros, fill, decap (a spacer in the kit's LEF) and taps do not.
set cells 0
set flavors [dict create L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict incr flavors $flavor
}
if {$cells == 0} {
  error "$database has no standard cells"
}

# SHARE
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
puts [format "cells %d: LVT %d, SLVT %d, other %d" $cells [dict get $flavors L] [dict get $flavors SL] [dict get $flavors other]]
puts [format "slvt_pct %.2f, limit %.0f" $share $limit_pct]
if {$share > $limit_pct} {
  error [format "SLVT share %.2f%% is over %.0f%%" $share $limit_pct]
}

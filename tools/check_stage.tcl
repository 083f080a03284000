source flow/settings.tcl

# A case from tests/cases may redefine damage, which edits the database, or after_constraints.
proc damage {} {}
proc after_constraints {} {}
if {[info exists ::env(STAGE_CASE)] && $::env(STAGE_CASE) ne ""} {
  source $::env(STAGE_CASE)
}

read_liberties
read_db $::env(STAGE_DB)
damage
read_constraints
after_constraints
set_parasitics

check_constrained
check_supplies
check_macros
puts "stage checks passed"

# One cell's VDD pin is taken off the supply net.
proc damage {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      [$inst findITerm VDD] disconnect
      return
    }
  }
}

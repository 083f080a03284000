# One register loses its clock, so its data input becomes an unconstrained endpoint.
proc damage {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] disconnect
      return
    }
  }
}

# An exception on a register that does not exist; reading the constraints must stop.
file mkdir build/flow/cases
set sdc [open build/flow/cases/unmatched.sdc w]
puts $sdc [read [open $func_sdc]]
puts $sdc "set_false_path -to \[get_pins u_decoder/no_such_flop/D\]"
close $sdc
set func_sdc build/flow/cases/unmatched.sdc

# The late model read for hold too, as release 1.1 was handed off: its one clock-to-output per output
# comes from the late paths, so the outputs' hold slack in the model is too large.
set in [open $liberty_file]
set text [read $in]
close $in
set renamed [regsub {^library \(jambolan_mcc_([a-z]+)\)} $text "library (jambolan_mcc_\\1_early)" text]
if {!$renamed} {
  error "$liberty_file has no library jambolan_mcc_CORNER"
}
set early_file $work/early_late.lib
set out [open $early_file w]
puts -nonewline $out $text
close $out

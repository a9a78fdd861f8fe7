set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

# one corner only, so that no other corner's delays leak into the model
read_db $::env(VIEWS_ODB)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}

# the flow extracts one set of parasitics, which serves every corner
read_spef $::env(VIEWS_SPEF)

# The constraints carry the macro's own early and late derates. The model's setup, hold, pulse width and period
# checks take them, while its clock to output arcs are written without them, because the top's cell derate scales
# those arcs and reaches no check arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1 > $::env(VIEWS_REPORT)
report_checks -path_delay min -digits 1 >> $::env(VIEWS_REPORT)

set macro [expr {[info exists ::env(VIEWS_MACRO)] ? $::env(VIEWS_MACRO) : "rau"}]
write_timing_model -library_name ${macro}_$corner -cell_name $macro $::env(VIEWS_OUT)

# the convention in the model's own comment, for the integrator who reads it
set stream [open $::env(VIEWS_OUT)]
set model [read $stream]
close $stream
set note "$macro at $corner. Setup, hold, pulse width and period checks include the macro's early and late derates.\
  Clock to output arcs include none: apply the top's cell derates, and no cell check derate, to the instance."
if {![regsub {comment : "";} $model "comment : \"$note\";" model]} {
  error "no library comment in $::env(VIEWS_OUT)"
}
set stream [open $::env(VIEWS_OUT) w]
puts -nonewline $stream $model
close $stream

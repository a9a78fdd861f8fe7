set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

# one corner only, so that no other corner's delays leak into the model
read_db $::env(VIEWS_ODB)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}

# the flow extracts one set of parasitics, which serves every corner
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1 > $::env(VIEWS_REPORT)
report_checks -path_delay min -digits 1 >> $::env(VIEWS_REPORT)

write_timing_model -library_name rau_$corner -cell_name rau $::env(VIEWS_OUT)

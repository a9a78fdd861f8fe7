# worst setup paths of a routed or placed database at one corner, grouped by the register stage at each end
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $thread_count
set corner $::env(PATHS_CORNER)
set timing_corners [list $corner]
read_db $::env(PATHS_DB)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corners.tcl]
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_IDEAL)]} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 2000}]
set report [open $::env(PATHS_REPORT) w]
puts $report [format "paths: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# one line a path: slack, data arrival, start, end
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 200] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "path %.1f %.1f %s %s" [get_property $path slack] [get_property $path arrival] $start $end]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(PATHS_REPORT)].full.rpt

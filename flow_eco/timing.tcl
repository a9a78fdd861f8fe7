set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

read_db $::env(ECO_LAYOUT)
source $flow_dir/corners.tcl
read_spef $::env(ECO_PARASITICS)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# the functional constraints as the layout flow reads them, with scan_en free; shift as sign-off reads it
set ::clock_tree_built 1
if {$mode eq "func"} {
  source $flow_dir/constraints.tcl
} else {
  read_sdc $::env(SHIFT_SDC)
}

# ends of the patched paths: next state of the taken registers, and the scan inputs of the links they joined
set ends {}
foreach edit [read_lines $::env(ECO_EDITS)] {
  lassign $edit kind name master reason
  if {$kind ne "register"} continue
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} continue
  lappend ends "$name/D"
  if {$reason eq "new register"} {
    lappend ends "$name/SI"
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends "[string map {\\ {}} [[$iterm getInst] getName]]/SI"
      }
    }
  }
}

set report [open $::env(ECO_REPORT) w]
foreach corner $timing_corners {
  puts $report [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
if {[llength $ends] > 0} {
  set worst_setup {}
  set worst_hold {}
  foreach end [lsort -unique $ends] {
    set pin [get_pins [escaped $end]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "timing: %s end %s setup %.1f ps, hold %.1f ps" $mode $end $setup $hold]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $end]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $end]
    }
  }
  puts $report [format "timing: %s patched ends %d, worst setup %.1f ps at %s, worst hold %.1f ps at %s" $mode \
    [llength [lsort -unique $ends]] {*}$worst_setup {*}$worst_hold]
}
close $report

set paths [file rootname $::env(ECO_REPORT)]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > ${paths}_setup.paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > ${paths}_hold.paths

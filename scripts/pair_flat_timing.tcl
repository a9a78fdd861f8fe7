set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(PAIR_CORNER)
set mode $::env(PAIR_MODE)
set use_views [expr {[info exists ::env(PAIR_VIEWS)] && $::env(PAIR_VIEWS)}]
set_thread_count $::env(PAIR_THREADS)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach flavor {LVT SLVT} {
  foreach liberty [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]]] {
    read_liberty $liberty
  }
}

# each instance is either the routed macro netlist with its own parasitics, or the macro's timing view
if {$use_views} {
  set macro [expr {[info exists ::env(PAIR_MACRO)] ? $::env(PAIR_MACRO) : "rau"}]
  read_lef $::env(PAIR_RAU_LEF)
  read_liberty [file join $::env(RAU_VIEWS_DIR) ${macro}_$corner.lib]
} else {
  foreach sram {fakeram_256x128 fakeram7_256x34} {
    read_lef [file join $platform_dir lef $sram.lef]
    read_liberty [file join $platform_dir lib NLDM $sram.lib]
  }
  read_verilog $::env(RAU_NETLIST)
}
read_verilog $::env(PAIR_NETLIST)
link_design -hier [expr {[info exists ::env(PAIR_TOP)] ? $::env(PAIR_TOP) : "rau_pair"}]

read_spef $::env(PAIR_SPEF)
if {!$use_views} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(RAU_SPEF)
  }
}

set ::clock_tree_built 1
if {[info exists ::env(PAIR_SDC)]} {
  read_sdc $::env(PAIR_SDC)
} else {
  read_sdc [file join constraints rau_pair_$mode.sdc]
}
set_propagated_clock [all_clocks]

# the macro constraints carry these derates, which the pair's own leave out because it holds no SRAM
if {!$use_views} {
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -early -cell_check 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells
}

# shared edge: the east column of u_west launches, the west column of u_east captures
if {$use_views} {
  set launch [get_pins {u_west/thru_e_data* u_west/thru_e_side*}]
  set capture [get_pins {u_east/thru_w_data* u_east/thru_w_side*}]
  set edge_args [list -through $launch -to $capture]
} else {
  set through [expr {[info exists ::env(PAIR_THROUGH)] ? $::env(PAIR_THROUGH) : "u_through"}]
  set launch [get_cells u_west/$through.east_*]
  set capture [get_cells u_east/$through.west_*]
  set edge_args [list -from $launch -to $capture]
}
if {[llength $launch] != 272 || [llength $capture] != 272} {
  error "shared edge: [llength $launch] launch and [llength $capture] capture objects, 272 each expected"
}

set report $::env(PAIR_REPORT)
file delete $report
set summary {}
set missed {}
foreach check {max min} name {setup hold} {
  set paths [find_timing_paths {*}$edge_args -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] != 272} {
    error "shared edge: [llength $paths] $name paths, 272 expected"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set edge_slack [sta::time_sta_ui [$worst slack]]
  set design_slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  lappend summary [format "%s %.1f ps (design %.1f ps)" $name $edge_slack $design_slack]
  if {$edge_slack < 0} {
    lappend missed $name
  }
  report_checks {*}$edge_args -path_delay $check -format full_clock_expanded -digits 1 >> $report
}

# each bit of the shared edge on its own, setup and hold slack, for the comparison of the views with flat timing
set table [open [file rootname $report].edge w]
foreach capture_pin [get_pins {u_east/thru_w_data* u_east/thru_w_side*}] {
  regsub {^u_east/thru_w_} [get_full_name $capture_pin] {} bit
  set launch_pin [get_pins u_west/thru_e_$bit]
  set row [list $bit]
  foreach check {max min} {
    if {$use_views} {
      set paths [find_timing_paths -through $launch_pin -to $capture_pin -path_delay $check]
    } else {
      set paths [find_timing_paths -through $launch_pin -through $capture_pin -path_delay $check]
    }
    if {[llength $paths] != 1} {
      error "shared edge: no $check path through bit $bit"
    }
    lappend row [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  puts $table [join $row]
}
close $table

report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# flat, the shared edge is one net from the driver in u_west to the buffer in u_east, so every net of the
# pair, that one included, is held to the slew, capacitance and fanout limits
if {!$use_views} {
  set violations [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  set over {}
  foreach {limit count} $violations {
    if {$count > 0} {
      lappend over "$count over the $limit limit"
    }
  }
  lappend summary [expr {[llength $over] ? [join $over {, }] : "no slew, capacitance or fanout violation"}]
  if {[llength $over] > 0} {
    lappend missed "the electrical limits"
  }
}

set source [expr {$use_views ? "views" : "flat"}]
set line "$source: $mode $corner shared edge [join $summary {, }]"
puts $line
set file [open $report a]
puts $file $line
close $file
if {[llength $missed] > 0} {
  error "shared edge misses [join $missed { and }] in $mode at $corner"
}

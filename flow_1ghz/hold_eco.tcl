set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out $::env(PHYS_DIR)
set reports $out/reports
read_db $out/9_finish.odb
set timing_corners $hold_eco_corners
source $flow_dir/corners.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $out/9_finish.spef
}
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_line {stage} {
  set words {}
  foreach corner $::timing_corners {
    lappend words [format "%s %.1f ps" $corner [sta::worst_slack -min -scene $corner]]
  }
  return "hold eco: $stage, hold [join $words {, }], setup at SS [format %.1f [sta::worst_slack -max -scene SS]] ps"
}
set lines [list [hold_line "routed and extracted"]]
puts [lindex $lines end]

# every cell as routed, to tell the delay cells that repair adds from what it might resize or move
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_eco_margin {*}$hold_repair_options

set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# the routed cells stay where they are, and only the delay cells are legalized into the gaps
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
check_macros $block
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 0]} {
    incr moved
  }
}
if {$moved > 0} {
  error "legalization moved $moved routed cells"
}

# nets that meet a new or resized cell lose their wires and are routed again
set rerouted [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/10_hold_eco_congestion.rpt

set drc_report $reports/10_hold_eco_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -verbose 1
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/10_hold_eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set antennas [check_antennas -report_file $reports/10_hold_eco_antennas.rpt]
}
if {$violations > 0 || $antennas > 0} {
  error "the hold repair left $violations routing and $antennas antenna violations"
}

filler_placement $fill_cells
global_connect
check_placement
check_macros $block
check_supplies $block

# the extraction below drops the router's patches, so the layout is written first
write_db $out/10_hold_eco.odb
write_def $out/10_hold_eco.def
write_verilog $out/10_hold_eco.v

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/10_hold_eco.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out/10_hold_eco.spef
}
lappend lines [format "hold eco: %d delay cells added, %d cells resized, %d nets routed again, margin %.1f ps" \
  [llength $added] [llength $changed] [dict size $rerouted] $hold_eco_margin]
lappend lines [hold_line "after the repair, extracted"]
foreach line [lrange $lines 1 end] {
  puts $line
}

report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_hold_eco_hold.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/10_hold_eco_setup.rpt
set summary [open $reports/10_hold_eco.rpt w]
puts $summary [join $lines \n]
close $summary

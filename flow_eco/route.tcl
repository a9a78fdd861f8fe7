set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

set out $::env(ECO_PHYS_DIR)
set reports $out/reports
read_db $out/eco_3_place.odb
source $flow_dir/corners.tcl
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

# nets whose pins changed in the netlist edit or the scan links lose their wires and get new guides
set names [lsort -unique [concat [read_lines $out/eco_1_netlist.nets] [read_lines $out/eco_2_scan.nets]]]
set rerouted {}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
global_route -end_incremental -congestion_report_file $reports/eco_4_route_congestion.rpt
set unguided {}
foreach net $rerouted {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "the incremental route left [llength $unguided] nets without guides, such as [lrange $unguided 0 4]"
}

estimate_parasitics -global_routing
set ::clock_tree_built 1
source $flow_dir/constraints.tcl

set drc_report $reports/eco_4_route_drc.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -verbose 1
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report

# the router cures antennas itself, so a second pass is run only where some are left
set antennas [check_antennas -report_file $reports/eco_4_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set antennas [check_antennas -report_file $reports/eco_4_route_antennas.rpt]
}

filler_placement $fill_cells
global_connect
check_placement
check_macros $block
check_supplies $block

write_db $out/eco_4_route.odb
write_lines $out/eco_4_route.nets [lmap net $rerouted {$net getName}]
set summary [open $reports/eco_4_route.rpt w]
puts $summary "eco: detailed route, [llength $rerouted] nets rerouted, $violations violations left, $antennas antenna violations"
close $summary
puts "eco: detailed route, [llength $rerouted] nets rerouted, $violations violations left, $antennas antenna violations"

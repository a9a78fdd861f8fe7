set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/7_global_route.odb
source $flow_dir/corners.tcl
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

set out $::env(PHYS_DIR)
set reports $out/reports
global_route -congestion_report_file $reports/8_detailed_route_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $flow_dir/constraints.tcl

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/8_detailed_route_drc.rpt -verbose 1
set report [open $reports/8_detailed_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report

write_db $out/8_detailed_route.odb
write_def $out/8_detailed_route.def

set summary [open $reports/8_detailed_route.rpt w]
puts $summary "phys: detailed route, $violations violations left"
close $summary

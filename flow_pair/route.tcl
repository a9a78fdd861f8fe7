set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(PAIR_DIR)/2_place.odb

set out $::env(PAIR_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/3_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $out/3_route_drc.rpt -verbose 1

set report [open $out/3_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "route: $violations violations left"

write_db $out/3_route.odb
write_def $out/3_route.def

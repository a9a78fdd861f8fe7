set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/6_cts.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

set out $::env(PHYS_DIR)
set reports $out/reports
global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies $block

# the repairs moved and added cells, so the routes are made again and must still fit
tee -file $reports/7_global_route.log {global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose}

write_db $out/7_global_route.odb
write_def $out/7_global_route.def

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_limits.rpt

set summary [open $reports/7_global_route.rpt w]
puts $summary [format "phys: global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over %s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $timing_corners]
close $summary

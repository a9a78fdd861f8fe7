set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/6_cts.odb
source $flow_dir/corners.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

set out $::env(PHYS_DIR)
set reports $out/reports
global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing

# the port budgets take the mean register arrival over routed wires
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $flow_dir/ports.tcl
puts "ports: [buffer_bare_ports $block $port_buffer $buffered_inputs $buffered_input_group] buffered"
global_connect
detailed_placement
global_route -congestion_report_file $reports/7_global_route_congestion.rpt

# each repair moves and adds cells, so the routes are made again, must still fit, and are timed once more
foreach round {1 2} {
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  tee -file $reports/7_global_route_round$round.log \
    {global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose}
}
check_placement
global_connect
check_supplies $block
set bare [bare_port_nets $block $buffered_inputs]
if {[llength $bare] > 0} {
  error "the repairs left [llength $bare] ports sharing a net with logic, such as [[lindex $bare 0 0] getName]"
}

write_db $out/7_global_route.odb
write_def $out/7_global_route.def

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_limits.rpt

set summary [open $reports/7_global_route.rpt w]
puts $summary [format "phys: global route without overflow, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over %s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $timing_corners]
close $summary

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/2_scan_swap.odb
source $flow_dir/libraries.tcl
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $placement_density
check_macros [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(PHYS_DIR)/3_place.odb
write_def $::env(PHYS_DIR)/3_place.def

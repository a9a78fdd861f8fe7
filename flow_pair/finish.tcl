set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(PAIR_DIR)/3_route.odb

filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set out $::env(PAIR_DIR)
write_db $out/4_finish.odb
write_def $out/4_finish.def
write_verilog $out/4_finish.v

# parasitics of the pair's own nets, for the flat timing that reads each macro's own beside them
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/4_finish.spef

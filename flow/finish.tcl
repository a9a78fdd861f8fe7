set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/8_detailed_route.odb
source $flow_dir/corners.tcl
set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement
check_macros $block
check_supplies $block

# the extraction below drops the router's patches, so the layout is written first
set out $::env(PHYS_DIR)
write_db $out/9_finish.odb
write_def $out/9_finish.def
write_verilog $out/9_finish.v

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/9_finish.spef
read_spef $out/9_finish.spef
set ::clock_tree_built 1
source $flow_dir/constraints.tcl

set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/9_finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_finish_limits.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/9_finish.rpt w]
puts $summary [format "phys: finish, %d cells, %.1f um2, utilization %.1f%% with the SRAMs" \
  $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach corner $timing_corners {
  puts $summary [format "phys: finish at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, extracted" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
close $summary

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/4_scan_stitch.odb
source $flow_dir/libraries.tcl
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
check_endpoints

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
check_macros $block
global_connect
check_supplies $block

set out $::env(PHYS_DIR)
write_db $out/5_repair.odb
write_def $out/5_repair.def
write_verilog $out/5_repair.v

# reports at SS with ideal clocks
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_repair_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/5_repair_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_repair_limits.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

set scan_en_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    incr scan_en_loads
  }
}

set summary [open $reports/5_repair.rpt w]
puts $summary [format "phys: die %.3f x %.3f um, core %.1f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts $summary [format "phys: %d cells, %.1f um2, SLVT %.1f%%, utilization %.1f%% with the SRAMs" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "phys: setup WNS %.1f ps, TNS %.1f ps at SS with ideal clocks" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary "phys: scan_en port drives $scan_en_loads loads"
close $summary

# congestion estimate only; the routes are not saved
tee -file $reports/5_repair_route.rpt {global_route -allow_congestion -verbose}

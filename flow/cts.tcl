set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/5_repair.odb
source $flow_dir/corners.tcl
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree builder would put the SRAMs on a macro tree of their own, so their clock pins leave the net
# until the register tree stands
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk"} {
    error "[$inst getName] is clocked from [[$pin getNet] getName], not from the clock port"
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
estimate_parasitics -placement

# arrival of a rising clock edge at a pin midway between early and late, as the port budgets take it, in ps
proc rise_arrival {pin corner} {
  tee -quiet -variable ::arrival_text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $::arrival_text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ungated nets of the tree: the clock port net and every net behind tree buffers only
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers && [[$inst getMaster] getName] ne $clock_root_buffer} continue
    set box [$inst getBBox]
    set output [output_iterm $inst]
    lappend taps [list [$output getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [rise_arrival [sta_pin $output] SS]]
    lappend pending [$output getNet]
  }
}

set ::clock_tree_built 1
set register_arrival [mean_clock_arrival clk SS]
set sram_target [expr {$register_arrival - $sram_clock_lead}]
puts [format "clock tree: mean register arrival %.1f ps at SS, SRAM clock pins aimed at %.1f ps" $register_arrival $sram_target]

# each SRAM gets a buffer of its own beside its clock pin; the tree nets whose arrival plus that buffer and
# the wire to it come closest to the aim are tried in turn, and the one measured closest is kept
set buffer_delay 40.0
set wire_delay 0.15
foreach pin $sram_clock_pins {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? 1.0 : -1.0}]

  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock_buffer]
  $buffer setLocation [expr {round(($pin_x + $side * ($sram_halo + 1.0)) * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set input [$buffer findITerm A]

  set candidates {}
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y tap_arrival
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {$distance > $sram_tap_radius} continue
    lappend candidates [list [expr {abs($tap_arrival + $buffer_delay + $wire_delay * $distance - $sram_target)}] $tap_net]
  }
  if {[llength $candidates] == 0} {
    error "no tree net within $sram_tap_radius um of [$inst getName]"
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tap_trials - 1}]] {
    set tap_net [lindex $candidate 1]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    estimate_parasitics -placement
    set arrival [rise_arrival [sta_pin $pin] SS]
    if {$best eq "" || abs($arrival - $sram_target) < abs([lindex $best 1] - $sram_target)} {
      set best [list $tap_net $arrival]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  puts [format "clock tree: %s fed from %s, %.1f ps at SS" [$inst getName] [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach pin $sram_clock_pins {
  puts [format "clock tree: %s at %.1f ps after legalization" [[$pin getInst] getName] [rise_arrival [sta_pin $pin] SS]]
}

source $flow_dir/scan.tcl
restitch_by_clock $block $scan_chain_count $::env(PHYS_DIR)/6_scan_chains.txt
global_connect
detailed_placement

# port budgets now count from the mean register arrival of the built tree
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/ports.tcl
puts "ports: [buffer_bare_ports $block $port_buffer $buffered_inputs $buffered_input_group] buffered"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
check_macros $block
global_connect
check_supplies $block

set out $::env(PHYS_DIR)
write_db $out/6_cts.odb
write_def $out/6_cts.def

estimate_parasitics -placement
set reports $out/reports
foreach corner $timing_corners {
  report_clock_latency -scene $corner -digits 1 > $reports/6_cts_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.rpt

set summary [open $reports/6_cts.rpt w]
puts $summary [format "phys: clock tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps over %s" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $timing_corners]
close $summary

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
set_thread_count $thread_count

set out $::env(PHYS_DIR)
set reports $out/reports
set target $::env(CLOCK_SLEW_TARGET)
read_db $::env(CLOCK_SLEW_START).odb
set timing_corners {SS TT FF}
source $flow_dir/corners.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $::env(CLOCK_SLEW_START).spef
}
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# late transition at a pin, the worse of rise and fall over the corners
proc worst_slew {pin} {
  set worst 0.0
  foreach corner $::timing_corners {
    tee -quiet -variable ::slew_text [list report_slews -scenes $corner -digits 3 $pin]
    foreach {match rise fall} [regexp -all -inline {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $::slew_text] {
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock nets whose slowest load transition is over the target
proc slow_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [worst_slew [get_pins [$iterm getName]]])}]
      }
    }
    if {$worst > $::target} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

# Each round mends the clock nets whose slowest load transition is over the target, then routes and extracts
# again. The buffers in front of the SRAM clock pins stand at the far end of long leaf nets: they get a buffer of
# their own halfway from the net's driver, and the hold stage after this one pads the SRAM inputs that the later SRAM
# clock costs. Any other net gets a larger driver, up to BUFx16f, where the larger cell fits in the free sites at
# the same origin. Splitting such a net, or copying its driver, would skew the registers behind it against their
# neighbours or load the net above it, so a net that no larger driver fits is reported and left.
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set largest BUFx12f_ASAP7_75t_L
set ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set rounds [expr {[info exists ::env(CLOCK_SLEW_ROUNDS)] ? $::env(CLOCK_SLEW_ROUNDS) : 3}]

proc drives_sram_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[string match fakeram* [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc fits {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  if {$x1 > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set added {}
set resized {}
set rerouted [dict create]
set count 0
set before [slow_nets]
foreach entry $before {
  lassign $entry net worst
  lappend lines [format "clock slew: %s %.1f ps before" [$net getName] $worst]
}
set slow $before
for {set round 1} {$round <= $rounds && [llength $slow] > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach entry $slow {
    lassign $entry net worst
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]

    # the buffers in front of SRAM clock pins, which stand at the far end of long leaf nets
    set sram_loads {}
    set others 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[drives_sram_clock [$iterm getInst]]} {
        lappend sram_loads [get_pins [$iterm getName]]
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
      } else {
        incr others
      }
    }

    # a buffer of their own, halfway from the driver to them
    if {[llength $sram_loads] > 0 && $others > 0} {
      lassign [iterm_location $driver] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $sram_loads]) / 2.0 / $dbu}]
      set y [expr {($driver_y + $sum_y / [llength $sram_loads]) / 2.0 / $dbu}]
      set buffer [insert_buffer -buffer_cell $largest -load_pins $sram_loads -location [list $x $y] \
        -buffer_name clock_slew_$count -net_name clock_slew_net_$count]
      set inst [$block findInst [get_full_name $buffer]]
      if {$inst eq "NULL"} {
        error "the clock buffer inserted on [$net getName] is not in the database"
      }
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend added $inst
      lappend touched $inst
      lappend lines [format "clock slew: round %d, %s split, %d SRAM clock buffers of %d loads behind %s" \
        $round [$net getName] [llength $sram_loads] [expr {[llength $sram_loads] + $others}] [get_full_name $buffer]]
      incr count
      continue
    }

    # else a larger driver, up to BUFx16f
    set master_name [[$driver_inst getMaster] getName]
    set step [lsearch -exact $ladder $master_name]
    set grown ""
    if {$step >= 0} {
      foreach larger [lrange $ladder [expr {$step + 1}] end] {
        if {[fits $driver_inst [[ord::get_db] findMaster $larger]]} {
          set grown $larger
        }
      }
    }
    if {$grown eq ""} {
      lappend lines [format "clock slew: round %d, %s left, driver %s (%s)" \
        $round [$net getName] [$driver_inst getName] $master_name]
      continue
    }
    replace_cell [get_cells [$driver_inst getName]] $grown
    if {$driver_inst ni $resized && $driver_inst ni $added} {
      lappend resized $driver_inst
    }
    lappend touched $driver_inst
    lappend lines [format "clock slew: round %d, %s driver %s resized from %s to %s" \
      $round [$net getName] [$driver_inst getName] $master_name $grown]
  }
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }

  # only the new buffers are legalized, into the gaps next to where they were put
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  check_macros $block
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getLocation] ne [lindex [dict get $start $name] 0]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "legalization moved $moved routed cells"
  }

  # nets that meet a new or resized buffer lose their wires and are routed again
  set round_nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set round_nets [$net getName] $net
      dict set rerouted [$net getName] 1
    }
  }
  dict for {name net} $round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/9_clock_slew_congestion.rpt

  set drc_report $reports/9_clock_slew_drc.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  set antennas [check_antennas -report_file $reports/9_clock_slew_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $drc_report -verbose 1
    set report [open $drc_report]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    set antennas [check_antennas -report_file $reports/9_clock_slew_antennas.rpt]
  }
  if {$violations > 0 || $antennas > 0} {
    error "the clock slew repair left $violations routing and $antennas antenna violations"
  }

  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set round_spef $out/9_clock_slew_round$round.spef
  write_spef $round_spef
  foreach corner $timing_corners {
    read_spef -corner $corner $round_spef
  }
  set slow [slow_nets]
  lappend lines [format "clock slew: round %d, %d nets over %.1f ps after it" $round [llength $slow] $target]
}

filler_placement $fill_cells
global_connect
check_placement
check_macros $block
check_supplies $block

# the extraction below drops the router's patches, so the layout is written first
write_db $out/9_clock_slew.odb
write_def $out/9_clock_slew.def
write_verilog $out/9_clock_slew.v

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/9_clock_slew.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out/9_clock_slew.spef
}
set after [slow_nets]
lappend lines [format "clock slew: %d nets over %.1f ps at SS, TT or FF, %d buffers added, %d resized, %d nets routed again" \
  [llength $before] $target [llength $added] [llength $resized] [dict size $rerouted]]
foreach entry $after {
  lassign $entry net worst
  lappend lines [format "clock slew: %s %.1f ps after" [$net getName] $worst]
}
lappend lines [format "clock slew: %d nets over %.1f ps after the repair, setup at SS %.1f ps, hold at FF %.1f ps" \
  [llength $after] $target [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
set summary [open $reports/9_clock_slew.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

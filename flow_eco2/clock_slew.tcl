# Clock slew stage of the two ECO levels, on the routed database after the ECO's finish stage and before the hold
# repair. The clock trees of rau_eco2 and rau_1ghz_eco come from releases 1.1 and 1.3, and some of their nets carry a
# slower edge than the specification's clock slew limit at one of their loads (section Four-bank derivative, Power
# grid and clock tree). Each round mends the nets over the target at SS, TT or FF by cells added in free sites, or
# by a larger driver in place; no placed cell moves. It then routes the touched nets again and extracts again.
#
# - Leaf nets that drive buffers in front of SRAM clock pins: those buffers stand beside their SRAM, up to 120 um of
#   wire from the leaf driver, and the long wire slows the edge at them. Each such buffer, or each
#   group of them within 30 um of one another, gets a chain of repeaters along the shortest path round the SRAMs (a
#   search on a 1 um grid): the first 20 um from the driver (a third of the way on a short path), so that the
#   driver's net keeps little of the way, the others at most 50 um apart. The SRAM clock buffers near the driver get
#   theirs too: left on a net made lighter, their SRAM clock pins, the earliest sinks, would arrive earlier still
#   and widen the skew. A net that a repeater drives gets no second chain.
# - Any other net: its driver takes the next larger buffer where that cell fits in the free sites at the same
#   origin; failing that, the loads farthest from the driver (beyond two thirds of the farthest distance and within
#   40 um of the farthest load) get a buffer of their own on the way to them, 20 um from the driver. Buffers in front
#   of SRAM clock pins and buffers that this stage added are never taken as far loads, so no pin gets two more.
#
# The SRAM clock pins, the earliest sinks, move by a buffer delay less the wire delay taken off, and the registers
# behind a far-load buffer move later by a little; the report lists each SRAM clock pin's arrival before and after,
# the clock tree check reads insertion and skew on the final layout, and the hold repair stage after this one pads
# any hold path that the changed arrivals cost.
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
set rounds [expr {[info exists ::env(CLOCK_SLEW_ROUNDS)] ? $::env(CLOCK_SLEW_ROUNDS) : 3}]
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

set repeater_cell BUFx12f_ASAP7_75t_L
set far_cell BUFx12f_ASAP7_75t_L
set ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# SRAM clock buffers within this of one another share a repeater
set sram_group 30.0
# the SRAM clock buffers' repeaters: the first this far along the path from the driver (um, at most a third of the
# path), the others at most this far apart, and no more than this from the SRAM clock buffers
set repeater_first 20
set repeater_segment 50
# far loads within this of the farthest share a buffer
set far_group 40.0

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

# late rise arrival at a pin at SS, for the report of what the stage did to the SRAM clock pins
proc arrival {pin} {
  tee -quiet -variable ::arrival_text [list report_arrival $pin -scene SS -digits 3]
  if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $::arrival_text match late]} {
    return $late
  }
  return ""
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
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [worst_slew [get_pins [$iterm getName]]]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [$iterm getName]
        }
      }
    }
    if {$worst > $::target} {
      lappend found [list $net $worst $worst_pin]
    }
  }
  return $found
}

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

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# A point outside every macro and its margin of 2.5 um: the point itself, or the nearest point just outside the one
# macro box that holds it, with the distance it was moved.
proc outside_macros {x y} {
  set margin [expr {2 * $::dbu + $::dbu / 2}]
  foreach box $::macro_boxes {
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set core [$::block getCoreArea]
      set best ""
      foreach {cx cy} [list $x0 $y $x1 $y $x $y0 $x $y1] {
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
        set moved [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $moved < [lindex $best 2]} {
          set best [list $cx $cy $moved]
        }
      }
      return $best
    }
  }
  return [list $x $y 0]
}

# The shortest path from (x0, y0) to (x1, y1), in database units, that runs through no SRAM, as a list of cells of a
# grid of 1 um over the core from a breadth-first search. The repeaters stand on it, outside the SRAMs. The clock
# wires themselves also cross the SRAMs on M6 and M7; the path is no model of the router's, but repeaters put along
# it got inputs within the target where repeaters at the middle of a straight or L-shaped path, moved out of the
# SRAM they fell on, did not (run record Pending sums).
set core [$block getCoreArea]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_w [expr {([$core xMax] - $grid_x0) / $dbu + 1}]
set grid_h [expr {([$core yMax] - $grid_y0) / $dbu + 1}]
array set blocked {}
foreach box $macro_boxes {
  set inset [expr {3 * $dbu / 10}]
  set gx0 [expr {max(0, int(ceil(([$box xMin] + $inset - $grid_x0) / double($dbu))))}]
  set gx1 [expr {min($grid_w - 1, int(floor(([$box xMax] - $inset - $grid_x0) / double($dbu))))}]
  set gy0 [expr {max(0, int(ceil(([$box yMin] + $inset - $grid_y0) / double($dbu))))}]
  set gy1 [expr {min($grid_h - 1, int(floor(([$box yMax] - $inset - $grid_y0) / double($dbu))))}]
  for {set gy $gy0} {$gy <= $gy1} {incr gy} {
    for {set gx $gx0} {$gx <= $gx1} {incr gx} {
      set blocked([expr {$gy * $grid_w + $gx}]) 1
    }
  }
}

proc round_path {x0 y0 x1 y1} {
  set w $::grid_w
  set h $::grid_h
  set from [expr {(($y0 - $::grid_y0) / $::dbu) * $w + ($x0 - $::grid_x0) / $::dbu}]
  set to [expr {(($y1 - $::grid_y0) / $::dbu) * $w + ($x1 - $::grid_x0) / $::dbu}]
  array set parent [list $from -1]
  set queue [list $from]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell == $to} break
    set cx [expr {$cell % $w}]
    set cy [expr {$cell / $w}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set nx [expr {$cx + $dx}]
      set ny [expr {$cy + $dy}]
      if {$nx < 0 || $ny < 0 || $nx >= $w || $ny >= $h} continue
      set next [expr {$ny * $w + $nx}]
      if {[info exists parent($next)]} continue
      # a path may leave an SRAM where it starts in one, never enter one
      if {[info exists ::blocked($next)] && $next != $to && ![info exists ::blocked($cell)]} continue
      set parent($next) $cell
      lappend queue $next
    }
  }
  if {![info exists parent($to)]} {
    return {}
  }
  set path {}
  for {set cell $to} {$cell != -1} {set cell $parent($cell)} {
    set path [linsert $path 0 $cell]
  }
  return $path
}

# the cell of a path nearest to a place on it (in um from its start) that keeps 2.5 um from every SRAM, as a point
# in database units with its distance from that place
proc path_place {path place} {
  set length [expr {[llength $path] - 1}]
  for {set step 0} {$step <= $length} {incr step} {
    foreach index [list [expr {$place - $step}] [expr {$place + $step}]] {
      if {$index < 0 || $index > $length} continue
      set cell [lindex $path $index]
      set x [expr {$::grid_x0 + ($cell % $::grid_w) * $::dbu}]
      set y [expr {$::grid_y0 + ($cell / $::grid_w) * $::dbu}]
      if {[lindex [outside_macros $x $y] 2] == 0} {
        return [list $x $y $step]
      }
    }
  }
  return {}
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

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend sram_pins [$iterm getName]
      }
    }
  }
}
set arrival_before [dict create]
foreach pin $sram_pins {
  dict set arrival_before $pin [arrival [get_pins $pin]]
}

# insert a buffer of a cell in front of some loads of a net, at a point in um, with its output net marked CLOCK
proc add_buffer {cell loads x y} {
  set name clock_slew_$::count
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name clock_slew_net_$::count]
  set inst [$::block findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    error "the clock buffer $name is not in the database"
  }
  [[$inst findITerm Y] getNet] setSigType CLOCK
  lappend ::added $inst
  dict set ::wanted [$inst getName] [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
  incr ::count
  return $inst
}

# the repeaters that this stage put in front of SRAM clock buffers, and the buffers it put in front of far loads
set repeaters [dict create]
set splits [dict create]
proc feeds_sram {inst} {
  return [expr {[drives_sram_clock $inst] || [dict exists $::repeaters [$inst getName]]}]
}
proc taken {inst} {
  return [expr {[feeds_sram $inst] || [dict exists $::splits [$inst getName]]}]
}

set added {}
set resized {}
set wanted [dict create]
set rerouted [dict create]
set count 0
set lines {}
set before [slow_nets]
foreach entry $before {
  lassign $entry net worst pin
  lappend lines [format "clock slew: %s %.1f ps before, at %s" [$net getName] $worst $pin]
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
    lassign [iterm_location $driver] driver_x driver_y

    # the SRAM clock buffers, in groups that lie close together
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![drives_sram_clock [$iterm getInst]]} continue
      lassign [iterm_location $iterm] x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {(abs($x - $gx) + abs($y - $gy)) / double($dbu) < $sram_group} {
          lappend members $iterm
          lset groups $i [list $gx $gy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    set others [expr {[llength [$net getITerms]] - 1}]
    foreach group $groups {
      incr others -[llength [lindex $group 2]]
    }
    # a net that a repeater drives gets no second one: its driver grows instead
    if {[llength $groups] > 0 && ![dict exists $repeaters [$driver_inst getName]]} {
      foreach group $groups {
        lassign $group gx gy members
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $members {
          lassign [iterm_location $iterm] x y
          incr sum_x $x
          incr sum_y $y
          lappend pins [get_pins [$iterm getName]]
        }
        set x1 [expr {$sum_x / [llength $members]}]
        set y1 [expr {$sum_y / [llength $members]}]
        set path [round_path $driver_x $driver_y $x1 $y1]
        set length [expr {[llength $path] - 1}]
        # the first repeater close to the driver, so that the driver's net keeps little of the way; the others at
        # most a segment apart, the last a segment or less from the SRAM clock buffers
        set places [list [expr {min($repeater_first, $length / 3)}]]
        while {$length - [lindex $places end] > $repeater_segment} {
          lappend places [expr {[lindex $places end] + $repeater_segment}]
        }
        set points {}
        foreach place $places {
          set point [path_place $path $place]
          if {$point eq ""} break
          lappend points $point
        }
        if {$length <= 0 || [llength $points] < [llength $places]} {
          lappend lines [format "clock slew: round %d, %s: no path outside the SRAMs to %s" \
            $round [$net getName] [[lindex $members 0] getName]]
          continue
        }
        # the chain is built from the SRAM end, each repeater in front of the one after it
        set chain {}
        foreach point [lreverse $points] place [lreverse $places] {
          lassign $point x y off
          set inst [add_buffer $repeater_cell $pins [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          dict set repeaters [$inst getName] 1
          lappend touched $inst
          set pins [list [get_pins [$inst getName]/A]]
          set chain [linsert $chain 0 [format "%s at %.1f, %.1f um (%d um along, %d um off)" [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $place $off]]
        }
        lappend lines [format "clock slew: round %d, %s: %d SRAM clock buffers behind %d repeaters on a path of %d um round the SRAMs: %s" \
          $round [$net getName] [llength $members] [llength $chain] $length [join $chain ", "]]
      }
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
    if {$grown ne ""} {
      replace_cell [get_cells [$driver_inst getName]] $grown
      if {$driver_inst ni $resized && $driver_inst ni $added} {
        lappend resized $driver_inst
      }
      lappend touched $driver_inst
      lappend lines [format "clock slew: round %d, %s driver %s resized from %s to %s" \
        $round [$net getName] [$driver_inst getName] $master_name $grown]
      continue
    }

    # else the loads farthest from the driver, beyond two thirds of the farthest distance and within 40 um of the
    # farthest, behind a buffer of their own on the way to them close to the driver, as the SRAM clock buffers'
    # first repeater, where they are not all the loads; the buffers that this stage added and the buffers in front of
    # SRAM clock pins are never taken, so that no clock pin gets two buffers more here
    set far_loads {}
    set farthest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [taken [$iterm getInst]]} continue
      lassign [iterm_location $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$farthest eq "" || $distance > [lindex $farthest 0]} {
        set farthest [list $distance $x $y]
      }
    }
    set sum_x 0
    set sum_y 0
    if {$farthest ne ""} {
      lassign $farthest distance far_x far_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [taken [$iterm getInst]]} continue
        lassign [iterm_location $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 2.0 * $distance / 3.0 && \
            abs($x - $far_x) + abs($y - $far_y) < $far_group * $dbu} {
          lappend far_loads $iterm
          incr sum_x $x
          incr sum_y $y
        }
      }
    }
    if {[llength $far_loads] == 0 || [llength $far_loads] == $others} {
      lappend lines [format "clock slew: round %d, %s left, driver %s (%s)" \
        $round [$net getName] [$driver_inst getName] $master_name]
      continue
    }
    set x1 [expr {$sum_x / [llength $far_loads]}]
    set y1 [expr {$sum_y / [llength $far_loads]}]
    set path [round_path $driver_x $driver_y $x1 $y1]
    set length [expr {[llength $path] - 1}]
    set point ""
    if {$length > 0} {
      set point [path_place $path [expr {min($repeater_first, $length / 3)}]]
    }
    if {$point eq ""} {
      lappend lines [format "clock slew: round %d, %s left, no path outside the SRAMs to its far loads" \
        $round [$net getName]]
      continue
    }
    lassign $point x y
    set pins {}
    foreach iterm $far_loads {
      lappend pins [get_pins [$iterm getName]]
    }
    set inst [add_buffer $far_cell $pins [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict set splits [$inst getName] 1
    lappend touched $inst
    lappend lines [format "clock slew: round %d, %s: %d far loads of %d behind %s at %.1f, %.1f um" \
      $round [$net getName] [llength $far_loads] $others [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
  foreach inst $touched {
    if {[dict exists $wanted [$inst getName]]} {
      lassign [dict get $wanted [$inst getName]] x y
      lassign [$inst getLocation] lx ly
      lappend lines [format "clock slew: round %d, %s legalized %.1f um from where it was put" \
        $round [$inst getName] [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]]
    }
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
  foreach entry $slow {
    lassign $entry net worst pin
    lappend lines [format "clock slew: round %d, %s %.1f ps at %s" $round [$net getName] $worst $pin]
  }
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
  lassign $entry net worst pin
  lappend lines [format "clock slew: %s %.1f ps after, at %s" [$net getName] $worst $pin]
}
foreach pin $sram_pins {
  set now [arrival [get_pins $pin]]
  set then [dict get $arrival_before $pin]
  if {$now eq "" || $then eq ""} {
    error "no clock arrival read at $pin"
  }
  lappend lines [format "clock slew: SRAM clock pin %s arrives at %.1f ps at SS, %+.1f ps" $pin $now [expr {$now - $then}]]
}
lappend lines [format "clock slew: %d nets over %.1f ps after the repair, setup at SS %.1f ps, hold at FF %.1f ps" \
  [llength $after] $target [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]
set summary [open $reports/9_clock_slew.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

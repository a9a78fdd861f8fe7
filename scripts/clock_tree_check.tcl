set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
set timing_corners {SS TT FF}
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set max_slew [expr {[info exists ::env(CLOCK_MAX_SLEW)] ? $::env(CLOCK_MAX_SLEW) : 60.0}]
set mode [expr {[info exists ::env(CLOCK_CHECK_MODE)] ? $::env(CLOCK_CHECK_MODE) : "func"}]

# design
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $data_sram.lef]
read_lef [file join $platform_dir lef $tag_sram.lef]
source $flow_dir/corners.tcl
read_def $::env(CLOCK_CHECK_DEF)

# the functional constraints as the layout flow reads them, with scan_en free; shift as sign-off reads it
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::scan_en_free 1
  read_sdc $::env(RAU_FUNC_SDC)
} elseif {$mode eq "shift"} {
  read_sdc $::env(RAU_SHIFT_SDC)
} else {
  error "unknown mode $mode"
}
set_propagated_clock [all_clocks]

# parasitics from the extracted layout, or estimated on a placed tree
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(CLOCK_CHECK_SPEF)
  }
  set parasitics "extracted from [file tail $::env(CLOCK_CHECK_SPEF)]"
} else {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# latest arrival of the rising clock edge, derates included; the report runs at the global level
proc latest_rise {pin corner} {
  tee -quiet -variable ::arrival_text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $::arrival_text -> late]} {
    error "no rising clock edge reaches [get_full_name $pin] at $corner"
  }
  return $late
}

set failures {}

# insertion and skew in the functional mode
if {$mode eq "func"} {
  # every register clock pin and every SRAM clock pin; clock gates drive the tree and are no sinks
  set sinks [all_registers -clock_pins]
  set sram_sinks {}
  foreach pin $sinks {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_sinks [get_full_name $pin]
    }
  }
  puts [format "clock tree: %d sinks, %d of them SRAM clock pins, parasitics %s" \
    [llength $sinks] [llength $sram_sinks] $parasitics]
  if {[llength $sram_sinks] == 0} {
    error "no SRAM clock pin is among the sinks"
  }

  foreach corner $timing_corners {
    set arrivals {}
    foreach pin $sinks {
      lappend arrivals [list [latest_rise $pin $corner] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    set register_sum 0.0
    set sram_sum 0.0
    foreach entry $arrivals {
      lassign $entry time name
      if {$name in $sram_sinks} {
        set sram_sum [expr {$sram_sum + $time}]
      } else {
        set register_sum [expr {$register_sum + $time}]
      }
    }
    set sram_lead [expr {$register_sum / ([llength $arrivals] - [llength $sram_sinks]) - $sram_sum / [llength $sram_sinks]}]

    puts [format "clock tree: %s insertion %.1f ps at %s" $corner $latest $latest_pin]
    puts [format "clock tree: %s skew %.1f ps, earliest %.1f ps at %s" $corner $skew $earliest $earliest_pin]
    puts [format "clock tree: %s SRAM clock pins %.1f ps ahead of the mean register" $corner $sram_lead]
    if {$latest > $max_insertion} {
      lappend failures [format "%s insertion %.1f ps over %.1f ps" $corner $latest $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s skew %.1f ps over %.1f ps" $corner $skew $max_skew]
    }
  }
}

# every pin of the clock network, from each clock source through buffers, inverters and clock gates to the sinks
proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

set network {}
set frontier {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set network [get_full_name $source] [list $source source]
    lappend frontier $source
  }
}
set source_names [dict keys $network]
while {[llength $frontier] > 0} {
  set next {}
  foreach driver $frontier {
    set net [pin_net $driver]
    if {$net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $network $name]} continue
      set inst [$load instance]
      if {[get_property $inst is_clock_gate]} {
        set kind gate
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set kind buffer
      } else {
        dict set network $name [list $load sink]
        continue
      }
      dict set network $name [list $load $kind]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        dict set network [get_full_name $output] [list $output $kind]
        lappend next $output
      }
    }
  }
  set frontier $next
}

set counts {source 0 buffer 0 gate 0 sink 0}
dict for {name entry} $network {
  dict incr counts [lindex $entry 1]
}
puts [format "clock tree: %s %d clock network pins from %s: %d buffer and inverter pins, %d clock gate pins, %d sinks" \
  $mode [dict size $network] [join $source_names {, }] \
  [dict get $counts buffer] [dict get $counts gate] [dict get $counts sink]]

# the tree read here must reach every register and SRAM clock pin that the timing engine knows
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $network [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[dict get $counts sink] == 0} {
  lappend failures "$mode no sink reached from the clock sources"
}
if {[llength $missed] > 0} {
  lappend failures [format "%s %d register clock pins not reached from the clock sources, first %s" \
    $mode [llength $missed] [lindex $missed 0]]
}

# a pin that the clock does not reach in this mode has no clock transition to read
set stopped {}
dict for {name entry} $network {
  if {![sta::is_clock [lindex $entry 0]]} {
    dict set stopped $name 1
  }
}
if {[dict size $stopped] > 0} {
  lappend failures [format "%s clock stops before %d of %d pins, first %s" \
    $mode [dict size $stopped] [dict size $network] [lindex [dict keys $stopped] 0]]
}

# late transition, the worse of rise and fall
proc worst_slew {pin corner} {
  tee -quiet -variable ::slew_text [list report_slews -scenes $corner -digits 3 $pin]
  set worst ""
  foreach {match rise fall} [regexp -all -inline {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $::slew_text] {
    foreach slew [list $rise $fall] {
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

foreach corner $timing_corners {
  set worst {}
  set unread {}
  set read 0
  dict for {name entry} $network {
    if {[dict exists $stopped $name]} continue
    set slew [worst_slew [lindex $entry 0] $corner]
    if {$slew eq "" || $slew <= 0.0} {
      lappend unread $name
      continue
    }
    incr read
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  if {[llength $unread] > 0} {
    lappend failures [format "%s %s no slew read at %d of %d pins, first %s" \
      $corner $mode [llength $unread] [dict size $network] [lindex $unread 0]]
  }
  if {$worst eq ""} continue
  lassign $worst slew slew_pin
  puts [format "clock tree: %s %s slew %.1f ps at %s (%d pins)" $corner $mode $slew $slew_pin $read]
  if {$slew > $max_slew} {
    lappend failures [format "%s %s slew %.1f ps over %.1f ps" $corner $mode $slew $max_slew]
  }
}

if {[llength $failures] > 0} {
  puts "clock tree: FAIL, [join $failures {, }]"
  exit 1
}
if {$mode eq "func"} {
  puts [format "clock tree: PASS, insertion within %.1f ps, skew within %.1f ps and func slew within %.1f ps at %s" \
    $max_insertion $max_skew $max_slew $timing_corners]
} else {
  puts [format "clock tree: PASS, %s slew within %.1f ps at %s" $mode $max_slew $timing_corners]
}

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl
set timing_corners {SS TT FF}
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]

# design
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $data_sram.lef]
read_lef [file join $platform_dir lef $tag_sram.lef]
source $flow_dir/corners.tcl
read_def $::env(CLOCK_CHECK_DEF)
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(RAU_FUNC_SDC)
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

set failures {}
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

if {[llength $failures] > 0} {
  puts "clock tree: FAIL, [join $failures {, }]"
  exit 1
}
puts [format "clock tree: PASS, insertion within %.1f ps and skew within %.1f ps at %s" $max_insertion $max_skew $timing_corners]

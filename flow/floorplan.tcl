set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $data_sram.lef]
read_lef [file join $platform_dir lef $tag_sram.lef]
source $flow_dir/libraries.tcl
read_verilog $::env(RAU_NETLIST)
link_design $design_top
source $flow_dir/constraints.tcl
check_endpoints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# srams by bank
set data_srams [dict create]
set tag_srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $data_sram $tag_sram]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "[$inst getName] is an SRAM outside the bank array"
  }
  if {$master eq $data_sram} {
    dict set data_srams $bank $inst
  } else {
    dict set tag_srams $bank $inst
  }
}
set bank_count [dict size $data_srams]
if {$bank_count ni $bank_counts_handled} {
  error "this floorplan is drawn for $bank_counts_handled banks, the netlist has $bank_count"
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {![dict exists $data_srams $bank] || ![dict exists $tag_srams $bank]} {
    error "bank $bank lacks its data or tag SRAM"
  }
}

# outline fixed at RTL freeze
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set m $core_margin
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]
foreach {length step what} [list $die_width $outline_grid "die width" $core_width $site_width "core width" \
    $core_height $row_height "core height" $m $site_width "core margin"] {
  set steps [expr {$length / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error [format "%s %.3f um is not a whole number of %.3f um steps" $what $length $step]
  }
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 after the scan swap, SRAMs %.1f um2" $cell_area $sram_area]
puts [format "outline: core %.3f x %.3f um (%d sites by %d rows), die %.3f x %.3f um (ratio %.3f), utilization %.2f%%" \
  $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# bank columns under the north edge
set data_width [expr {[[$db findMaster $data_sram] getWidth] / double($dbu)}]
set data_height [expr {[[$db findMaster $data_sram] getHeight] / double($dbu)}]
set tag_width [expr {[[$db findMaster $tag_sram] getWidth] / double($dbu)}]
set tag_height [expr {[[$db findMaster $tag_sram] getHeight] / double($dbu)}]
set stacked [expr {$bank_count in $stacked_bank_counts}]
if {$stacked} {
  set channel_width [expr {($core_width - 2.0 * $register_column_width - $sram_halo \
    - $bank_count * $data_width) / $bank_count}]
} else {
  set channel_width [expr {($core_width - 2.0 * $register_column_width - $bank_count * ($data_width + $tag_width) \
    - ($bank_count + 1) * $sram_halo) / $bank_count}]
}
if {$channel_width < $min_channel_width} {
  error [format "bank channels of %.2f um are narrower than %.1f um" $channel_width $min_channel_width]
}

# place_macro moves pins onto tracks, upwards by up to one M4 pitch, so each macro is asked one pitch lower
set core_top [expr {$m + $core_height}]
set track_slack 0.048
set x [expr {$m + $register_column_width + $sram_halo}]
if {$stacked} {
  # both SRAMs are mirrored so that their pins face east into the channel, and their pinless west
  # edges line up, so the channel widens by the difference of the widths beside the tag SRAM
  set tag_y [expr {$core_top - $data_height - $sram_halo - $tag_height - $track_slack}]
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    place_macro -macro_name [[dict get $data_srams $bank] getName] \
      -location [list $x [expr {$core_top - $data_height - $track_slack}]] -orientation MY
    place_macro -macro_name [[dict get $tag_srams $bank] getName] -location [list $x $tag_y] -orientation MY
    set x [expr {$x + $data_width + $channel_width}]
  }
  set band_height [expr {$data_height + $sram_halo + $tag_height}]
  puts [format "floorplan: %d stacked bank columns, channel %.2f um east of each column" $bank_count $channel_width]
} else {
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    place_macro -macro_name [[dict get $data_srams $bank] getName] \
      -location [list $x [expr {$core_top - $data_height - $track_slack}]] -orientation MY
    set x [expr {$x + $data_width + $channel_width}]
    place_macro -macro_name [[dict get $tag_srams $bank] getName] \
      -location [list $x [expr {$core_top - $tag_height - $track_slack}]] -orientation R0
    set x [expr {$x + $tag_width + $sram_halo}]
  }
  set band_height $data_height
  puts [format "floorplan: %d bank columns, channel %.2f um between data and tag SRAM" $bank_count $channel_width]
}
foreach inst [concat [dict values $data_srams] [dict values $tag_srams]] {
  set box [$inst getBBox]
  if {[$box yMax] > [expr {round($core_top * $dbu)}]} {
    error "[$inst getName] was moved above the core"
  }
  $inst setPlacementStatus FIRM
}
check_macros $block
set band_bottom [expr {$core_top - $band_height}]
puts [format "floorplan: SRAM band %.2f um tall, %.2f um of core under it" $band_height [expr {$band_bottom - $m}]]

# pinless sides face each other between side-by-side columns
if {!$stacked} {
  for {set bank 0} {$bank < $bank_count - 1} {incr bank} {
    set tag_box [[dict get $tag_srams $bank] getBBox]
    set data_box [[dict get $data_srams [expr {$bank + 1}]] getBBox]
    create_blockage -region [list [expr {[$tag_box xMax] / double($dbu)}] $band_bottom \
      [expr {[$data_box xMin] / double($dbu)}] $core_top]
  }
}

# through-bus register columns
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc bus_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return NULL
      }
      set inst [[lindex $loads 0] getInst]
      if {[is_register $inst]} {
        return $inst
      }
      set net [[single_output $inst] getNet]
    } else {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return NULL
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        return $inst
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return NULL
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return NULL
}

foreach side {west east} prefix {thru_w thru_e} x_low [list $m [expr {$m + $core_width - $register_column_width}]] {
  set region [odb::dbRegion_create $block ${side}_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($x_low + $register_column_width) * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region ${side}_registers]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}_* [$bterm getName]]} continue
    set register [bus_register $bterm]
    if {$register eq "NULL"} {
      error "[$bterm getName] does not reach a single register through buffers"
    }
    $group addInst $register
    incr count
  }
  puts "floorplan: $count $side through-bus registers held in a [format %.1f $register_column_width] um column"
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# a speed grade keeps the pins of the release, from a table of them
if {[info exists ::env(PHYS_PINS)]} {
  source $flow_dir/pins_table.tcl
} else {
  source $flow_dir/pins.tcl
}
source $flow_dir/pdn.tcl
check_supplies $block

set out $::env(PHYS_DIR)
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def

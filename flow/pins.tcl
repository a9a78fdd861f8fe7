proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# through bus: bit k of west and east at the same height and layer
set bus_bits [llength [port_names {thru_w_data* thru_w_side*}]]
set pins_per_layer [expr {($bus_bits + [llength $edge_pin_layers] - 1) / [llength $edge_pin_layers]}]
set bus_span [expr {$pins_per_layer * $edge_pin_pitch}]
if {$bus_span > $band_height} {
  error "the through bus needs [format %.1f $bus_span] um of edge, the SRAM band has [format %.1f $band_height] um"
}
set bus_bottom [expr {$band_bottom + ($band_height - $bus_span) / 2.0}]
set layer_step [expr {$edge_pin_pitch / [llength $edge_pin_layers]}]
foreach prefix {thru_w thru_e} x [list 0 $die_width] {
  set names [concat [port_names ${prefix}_data*] [port_names ${prefix}_side*]]
  set bit 0
  foreach name $names {
    set layer_index [expr {$bit % [llength $edge_pin_layers]}]
    set slot [expr {$bit / [llength $edge_pin_layers]}]
    set y [expr {$bus_bottom + $slot * $edge_pin_pitch + $layer_index * $layer_step}]
    place_pin -pin_name $name -layer [lindex $edge_pin_layers $layer_index] \
      -location [list $x $y] -force_to_die_boundary
    incr bit
  }
}

place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

# south edge from west to east: scan, ingress, clock, egress, scan and reset
proc south_span {share_low share_high} {
  global die_width
  return [format "bottom:%.3f-%.3f" [expr {$share_low * $die_width}] [expr {$share_high * $die_width}]]
}
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain < $scan_chain_count / 2} {
    lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -pin_names $west_scan -region [south_span 0.01 $scan_pin_share]
set_io_pin_constraint -pin_names [port_names {ig_valid ig_flit ig_credit}] -region [south_span {*}$ingress_pin_span]
set_io_pin_constraint -pin_names [port_names {eg_valid eg_flit eg_credit}] -region [south_span {*}$egress_pin_span]
set_io_pin_constraint -pin_names [concat $east_scan scan_en rst_n] -region [south_span [expr {0.99 - $scan_pin_share}] 0.99]
place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers -exclude top:* -exclude left:* -exclude right:*

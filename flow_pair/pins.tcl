# each pair port has the shape and layer of the macro pin that it faces, moved straight out to the nearest
# die edge, so the pair keeps the macro's pin order and every port wire is straight
proc macro_iterm {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$bterm getName] reaches no macro pin"
}

proc draw_pin {bterm layer x_low y_low x_high y_high} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
  $pin setPlacementStatus FIRM
}

set die [$block getDieArea]
set edge_counts [dict create south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  lassign [lindex [[macro_iterm $bterm] getGeometries] 0] layer box
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {[string match thru_w_* $name]} {
    set edge west
    draw_pin $bterm $layer [$die xMin] [$box yMin] [expr {[$die xMin] + $width}] [$box yMax]
  } elseif {[string match thru_e_* $name]} {
    set edge east
    draw_pin $bterm $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
  } else {
    set edge south
    draw_pin $bterm $layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]
  }
  dict incr edge_counts $edge
}
puts "pins: [dict get $edge_counts west] west, [dict get $edge_counts east] east, [dict get $edge_counts south] south"

# the clock enters at the shared edge, on the first M7 track of u_east, halfway between the macro clock pins
set clock_layer [[$db getTech] findLayer $clock_pin_layer]
set clock_iterm [[$block findInst u_east] findITerm clk]
set clock_box [lindex [lindex [$clock_iterm getGeometries] 0] 1]
set clock_half [expr {([$clock_box xMax] - [$clock_box xMin]) / 2}]
lassign [[$block findTrackGrid $clock_layer] getGridPatternX 0] track_origin track_count track_step
set shared_edge [[[$block findInst u_east] getBBox] xMin]
set clock_x [expr {$track_origin + (($shared_edge - $track_origin + $track_step - 1) / $track_step) * $track_step}]
draw_pin [$block findBTerm clk] $clock_layer [expr {$clock_x - $clock_half}] [$die yMin] \
  [expr {$clock_x + $clock_half}] [expr {[$die yMin] + [$clock_box yMax] - [$clock_box yMin]}]

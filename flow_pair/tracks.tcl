# the macro is not a whole number of vertical track pitches wide, so tracks in step with u_west miss the
# south pins of u_east by 6 nm. The vertical layers take the tracks of each macro over its own half.
set shared_edge [expr {round($east_x * $dbu)}]
foreach layer_name {M3 M5 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  set y_patterns {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend y_patterns [$grid getGridPatternY $index]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  set west_count [expr {($shared_edge - $x_origin) / $x_step + 1}]
  $grid addGridPatternX $x_origin $west_count $x_step
  set east_origin [expr {$shared_edge + ($x_origin % $x_step)}]
  set die_right [[$block getDieArea] xMax]
  $grid addGridPatternX $east_origin [expr {($die_right - $east_origin) / $x_step + 1}] $x_step
  foreach pattern $y_patterns {
    $grid addGridPatternY {*}$pattern
  }
  puts [format "tracks: %s from %.3f um in step with u_east" $layer_name [expr {$east_origin / double($dbu)}]]
}

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

set out $::env(ECO_PHYS_DIR)
read_db $out/eco_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

set added {}
set is_added [dict create]
foreach name [concat [read_lines $out/eco_1_netlist.cells] [read_lines $out/eco_2_scan.cells]] {
  set inst [$block findInst $name]
  lappend added $inst
  dict set is_added $inst 1
}

# the cone logic follows the new flops to their places beside the chains
set logic {}
foreach inst $added {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend logic $inst
  }
}
pull_place $logic

# every cell of the routed design is locked, so that legalization moves only the new ones
set locked {}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start $inst [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added $inst]} {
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
  if {[dict exists $is_added $inst]} continue
  if {[$inst getLocation] ne [dict get $start $inst]} {
    incr moved
  }
}
set total 0.0
set largest 0.0
foreach inst $added {
  lassign [dict get $start $inst] x y
  lassign [$inst getLocation] new_x new_y
  set step [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set total [expr {$total + $step}]
  set largest [expr {max($largest, $step)}]
}
set line [format "eco: placement, %d new cells legalized, mean step %.2f um, largest %.2f um, %d other cells moved" \
  [llength $added] [expr {$total / [llength $added]}] $largest $moved]
puts $line
write_lines $out/reports/eco_3_place.rpt [list $line]
if {$moved > 0} {
  error "legalization moved $moved cells of the routed design"
}

global_connect
check_supplies $block
write_db $out/eco_3_place.odb

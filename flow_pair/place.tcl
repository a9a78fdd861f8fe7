set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(PAIR_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place_near {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# port buffers, placed between the pin and the macro pin that it serves
set buffer_master [$db findMaster $port_buffer]
set strip_middle [expr {($core_margin + $south_strip) / 2.0 * $dbu}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  set inner [odb::dbNet_create $block ${name}_port_inner]
  # the net at the port keeps the port's name, so that the netlist and the parasitics name it alike
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[string match thru_w_* [$bterm getName]]} {
    set x [expr {$west_strip / 2.0 * $dbu}]
  } elseif {[string match thru_e_* [$bterm getName]]} {
    set x [expr {[[$block getDieArea] xMax] - $east_strip / 2.0 * $dbu}]
  } else {
    set y $strip_middle
  }
  place_near $buffer $x $y
  incr buffered
}
puts "ports: $buffered buffered"

# clock: a root buffer at the pin drives one buffer under the clock pin of each macro over equal wires,
# so both instances see the same insertion delay
set clock_master [$db findMaster $clock_buffer]
set clock_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block $clock_master clk_root_buffer]
set trunk [odb::dbNet_create $block clk_trunk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk
$trunk setSigType CLOCK
set pin_box [[$block findBTerm clk] getBBox]
place_near $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 - [$clock_master getWidth] / 2.0}] $strip_middle
foreach name {u_west u_east} {
  set iterm [[$block findInst $name] findITerm clk]
  set branch [odb::dbInst_create $block $clock_master clk_${name}_buffer]
  set leaf [odb::dbNet_create $block clk_$name]
  $iterm disconnect
  $iterm connect $leaf
  [$branch findITerm A] connect $trunk
  [$branch findITerm Y] connect $leaf
  $leaf setSigType CLOCK
  set box [$iterm getBBox]
  place_near $branch [expr {([$box xMin] + [$box xMax]) / 2.0 - [$clock_master getWidth] / 2.0}] $strip_middle
}
$clock_net setSigType CLOCK

global_connect
detailed_placement
check_placement -verbose

set out $::env(PAIR_DIR)
write_db $out/2_place.odb
write_def $out/2_place.def

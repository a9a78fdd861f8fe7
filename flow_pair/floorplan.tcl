set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(PAIR_RAU_LEF)
read_verilog $::env(PAIR_NETLIST)
link_design $pair_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# outline: two macros side by side over the south strip, with a strip at each end for the through bus
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set die_width [expr {$west_strip + 2.0 * $macro_width + $east_strip}]
set die_height [expr {$south_strip + $macro_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $die_height]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "outline: die %.3f x %.3f um, macros %.3f x %.3f um" $die_width $die_height $macro_width $macro_height]

# u_east abuts u_west, so the through-bus pins of the shared edge coincide
set west_x $west_strip
set east_x [expr {$west_strip + $macro_width}]
foreach name {u_west u_east} x [list $west_x $east_x] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($south_strip * $dbu)}]
  $inst setPlacementStatus FIRM
}
set west_box [[$block findInst u_west] getBBox]
set east_box [[$block findInst u_east] getBBox]
if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  error "u_east does not abut u_west"
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $strip_halo -halo_width_y $strip_halo

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

set out $::env(PAIR_DIR)
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def

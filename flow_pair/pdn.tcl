add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, M8 and M9 mesh with the pair's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
# the straps continue the lattice of the macros, so that the outer ones meet the M8 pins at the macro edges
lassign $m8_strap width spacing pitch
set offset [expr {fmod($south_strip + $macro_strap_offset, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
lassign $m9_strap width spacing pitch
set offset [expr {fmod($west_strip + $macro_strap_offset, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# the grid stops short of the macros, so each strap of the outer strips is carried on to the M8 pin that
# the macro has at its edge, on the same net and at the same height
set m8 [[$db getTech] findLayer M8]
set bridges 0
foreach name {u_west u_east} edge {west east} {
  set inst [$block findInst $name]
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set swire [lindex [$net getSWires] 0]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {$layer ne $m8} continue
      if {$edge eq "west" && [$box xMin] != [$inst_box xMin]} continue
      if {$edge eq "east" && [$box xMax] != [$inst_box xMax]} continue
      if {$edge eq "west"} {
        set x_low [expr {round($core_margin * $dbu)}]
        set x_high [$inst_box xMin]
      } else {
        set x_low [$inst_box xMax]
        set x_high [expr {[[$block getDieArea] xMax] - round($core_margin * $dbu)}]
      }
      odb::dbSBox_create $swire $m8 $x_low [$box yMin] $x_high [$box yMax] STRIPE
      incr bridges
    }
  }
}
puts "power: $bridges M8 straps carried to the macro edges"
check_power_grid -net VDD
check_power_grid -net VSS

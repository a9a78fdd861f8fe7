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
# a via stack the full height of an M8 strap leaves M6 pads taller than the widest M6 shape allowed (0.64 um)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# the grid stops short of the macros, so each M9 pin of a macro gets a strap of its own width, drawn from
# the south strip, where it meets the M8 straps, up to the end of the pin
set m8 [[$db getTech] findLayer M8]
set m9 [[$db getTech] findLayer M9]
set strip_bottom [expr {round($core_margin * $dbu)}]
set east_box [[$block findInst u_east] getBBox]

# under u_east the straps of the pair, on the lattice of u_west, lie 0.378 um from the macro's own and too
# near the other net, so they are taken out and their M8 vias are placed again under the macro's straps
set via_rows [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x < [$east_box xMin] || $x > [$east_box xMax]} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
        dict set via_rows [$net getName] [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $via
        odb::dbSBox_destroy $sbox
      } elseif {[$sbox getTechLayer] eq $m9} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  foreach bpin [[$block findBTerm [$net getName]] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

set straps 0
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
      if {$layer eq $m9} {
        odb::dbSBox_create $swire $m9 [$box xMin] $strip_bottom [$box xMax] [$box yMax] STRIPE
        if {$name eq "u_east" && [dict exists $via_rows [$net getName]]} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict for {y via} [dict get $via_rows [$net getName]] {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        }
        incr straps
        continue
      }

      # an abstract that keeps the M8 pins at the outer edges gets the strip's straps carried on to them
      if {$layer ne $m8} continue
      if {$edge eq "west" && [$box xMin] == [$inst_box xMin]} {
        odb::dbSBox_create $swire $m8 $strip_bottom [$box yMin] [$inst_box xMin] [$box yMax] STRIPE
        incr bridges
      } elseif {$edge eq "east" && [$box xMax] == [$inst_box xMax]} {
        set die_right [expr {[[$block getDieArea] xMax] - $strip_bottom}]
        odb::dbSBox_create $swire $m8 [$inst_box xMax] [$box yMin] $die_right [$box yMax] STRIPE
        incr bridges
      }
    }
  }
}
puts "power: $straps M9 straps over the macro pins, $bridges M8 straps carried to the outer macro edges"

# every M9 strap is a supply pin of the pair
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set bterm [$block findBTerm [$net getName]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

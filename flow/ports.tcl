# every switching port must meet exactly one cell, so a port net shared with other logic is split by a
# buffer beside the pin
proc bare_port_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1} {
      lappend nets [list $bterm $net]
    }
  }
  return $nets
}

proc buffer_bare_ports {block buffer_cell} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach entry [bare_port_nets $block] {
    lassign $entry bterm net
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set inner [odb::dbNet_create $block ${name}_port_inner]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    # next to the pin, inside the core; legalization finds the site
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

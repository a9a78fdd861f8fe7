# every switching port must meet exactly one cell, and no input may meet a logic gate alone, so a port net
# shared with other logic, or an input that meets one gate, gets a buffer beside the pin; inputs that match
# the patterns get that buffer whatever their loads
proc bare_port_nets {block buffered_inputs} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads [$net getITerms]
    if {[llength $loads] > 1} {
      lappend nets [list $bterm $net]
      continue
    }
    if {[$bterm getIoType] ne "INPUT" || [llength $loads] == 0} continue
    set load [[lindex $loads 0] getInst]
    if {[string match *_port_buffer [$load getName]]} continue
    set master [$load getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]] && ![$master isSequential]} {
      lappend nets [list $bterm $net]
      continue
    }
    foreach pattern $buffered_inputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [list $bterm $net]
        break
      }
    }
  }
  return $nets
}

proc buffer_bare_ports {block buffer_cell {buffered_inputs {}} {buffer_group ""}} {
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach entry [bare_port_nets $block $buffered_inputs] {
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

  # setup repair removes buffers that cost time, port buffers too unless they are kept, with the buffer that
  # an input meets where synthesis or repair put one
  if {$::port_buffers_kept} {
    foreach inst [$block getInsts] {
      if {[string match *_port_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        [[lindex $loads 0] getInst] setDoNotTouch 1
      }
    }
  }

  # the pin nets of these inputs keep their single buffer, so that hold repair adds its delay behind it
  # and the pin's load stays the buffer's input and a short wire; the buffers join the group of the
  # register column at that edge, since legalization keeps other cells out of its region
  set group [expr {$buffer_group eq "" ? "NULL" : [$block findGroup $buffer_group]}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach pattern $buffered_inputs {
      if {![string match $pattern [$bterm getName]]} continue
      set net [$bterm getNet]
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
  }
  return $added
}

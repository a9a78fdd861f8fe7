source [file join [file dirname [file dirname [file normalize [info script]]]] flow scan.tcl]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {block name} {
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

# cells that the edit may take out: logic only, never the tree, taps, ties, fill, flops, gates or macros
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|TAPCELL|TIE|FILLER|DECAP)} [$master getName]] || [$master findMTerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc read_lines {path} {
  set lines {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# new cells go where the pull of their drivers and loads balances; all other cells hold still
proc pull_place {cells} {
  set movable [dict create]
  set neighbours [dict create]
  set fixed_x 0.0
  set fixed_y 0.0
  set fixed_count 0
  foreach inst $cells {
    dict set movable $inst 1
  }
  foreach inst $cells {
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        # a load meets only the driver of its input, so that a wide leaf net does not pull it away
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
        lappend links [$other getInst]
        if {![dict exists $movable [$other getInst]]} {
          lassign [centre [$other getInst]] x y
          set fixed_x [expr {$fixed_x + $x}]
          set fixed_y [expr {$fixed_y + $y}]
          incr fixed_count
        }
      }
    }
    dict set neighbours $inst $links
  }
  set places [dict create]
  foreach inst $cells {
    dict set places $inst [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
  }
  for {set round 0} {$round < 200} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $neighbours $inst] {
        if {[dict exists $places $other]} {
          lassign [dict get $places $other] x y
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $cells {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
}

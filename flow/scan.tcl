proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# a net left without loads loses its buffers and ties back to the first cell with other loads
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inputs {}
      set outputs 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          incr outputs
        }
      }
      if {[llength $inputs] > 1 || $outputs > 1 || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        return
      }
      set next [lindex $inputs 0]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# columns of equal flop count, each climbing on its west half and descending on its east half
proc serpentine {flops band ascending} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {!$ascending} {
      set row [expr {-$row}]
    }
    set x_key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $x_key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc clock_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [centre $inst] 0]
  }
  return [expr {$sum / [llength $insts]}]
}

proc mean_y {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [centre $inst] 1]
  }
  return [expr {$sum / [llength $insts]}]
}

# flops of one cluster in turn, the clusters climbing on the west half of the chain and descending on its east half
proc cluster_order {flops} {
  set clusters [dict create]
  foreach flop $flops {
    set driver [clock_driver $flop]
    dict lappend clusters [expr {$driver eq "NULL" ? "" : [$driver getName]}] $flop
  }
  set by_x {}
  dict for {key members} $clusters {
    lappend by_x [list [mean_x $members] $key]
  }
  set west {}
  set east {}
  set count 0
  foreach entry [lsort -integer -index 0 $by_x] {
    set members [dict get $clusters [lindex $entry 1]]
    set keyed [list [mean_y $members] $members]
    if {$count < [llength $flops] / 2} {
      lappend west $keyed
    } else {
      lappend east $keyed
    }
    incr count [llength $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $west] {
    foreach flop [lsort -command {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [lindex $entry 1]] {
      lappend ordered $flop
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $east] {
    foreach flop [lsort -command {apply {{a b} {expr {[lindex [centre $b] 1] - [lindex [centre $a] 1]}}}} [lindex $entry 1]] {
      lappend ordered $flop
    }
  }
  return $ordered
}

# the chains are linked again once the tree stands, so that a scan hop runs between flops of one leaf buffer
# where it can; a hop across clusters can see the whole unshared clock path as hold, which the early order by
# place alone met with a delay cell on most hops
proc restitch_by_clock {block chain_count chain_path} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [clock_driver $inst]
    dict lappend clusters [expr {$driver eq "NULL" ? "" : [$driver getName]}] $inst
  }
  set by_x {}
  dict for {key members} $clusters {
    lappend by_x [list [mean_x $members] $key]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 $by_x] {
    foreach flop [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} \
        [dict get $clusters [lindex $entry 1]]] {
      lappend sequence $flop
    }
  }
  set flop_count [llength $sequence]

  set chains_by_pin {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains_by_pin [list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain]
  }
  set chains_by_pin [lsort -integer -index 0 $chains_by_pin]

  set old_nets {}
  set hops 0
  set shared 0
  set chain_file [open $chain_path w]
  puts $chain_file "# chain position instance; every flop drives the next scan input from QN"
  for {set column 0} {$column < $chain_count} {incr column} {
    set chain [lindex $chains_by_pin $column 1]
    set first [expr {$column * $flop_count / $chain_count}]
    set last [expr {($column + 1) * $flop_count / $chain_count - 1}]
    set previous [port_net $block "scan_in\[$chain\]"]
    set previous_driver NULL
    set position 0
    foreach flop [cluster_order [lrange $sequence $first $last]] {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        if {$old ne "NULL"} {
          $si disconnect
          lappend old_nets [$old getName]
        }
        $si connect $previous
      }
      set driver [clock_driver $flop]
      if {$position > 0} {
        incr hops
        if {$driver eq $previous_driver} {
          incr shared
        }
      }
      set previous_driver $driver
      set previous [output_net $block $flop]
      puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
      incr position
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $out_port disconnect
        lappend old_nets [$old getName]
      }
      $out_port connect $previous
    }
    puts "scan restitch: chain $chain has $position flops"
  }
  close $chain_file

  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }
  puts [format "scan restitch: %d of %d hops between flops of one clock driver (%.1f%%)" $shared $hops \
    [expr {100.0 * $shared / max($hops, 1)}]]
}

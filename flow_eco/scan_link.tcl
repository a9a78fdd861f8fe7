set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

set out $::env(ECO_PHYS_DIR)
read_db $out/eco_1_netlist.odb
set block [ord::get_db_block]

# chains as the frozen layout links them
set chains [dict create]
set chain_of [dict create]
foreach line [read_lines $::env(PHYS_DIR)/6_scan_chains.txt] {
  if {[string index $line 0] eq "#"} continue
  lassign $line chain position name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}

# clock nets below a root, through tree buffers and inverters, stopping at flops, gates and macros
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set touched {}
set hold_cells {}
set hold_delay_cell HB4xp67_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
foreach edit [read_lines $::env(ECO_EDITS)] {
  lassign $edit kind name master reason clock
  if {$kind ne "register" || $reason ne "new register"} continue
  set flop [find_inst $block $name]

  # chains stay within one flop of each other, so the new flop joins the nearest flop of a shortest chain
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
  # A flop on the same clock tree is preferred, so that the scan hop shares its leaf. A chain with no such
  # flop takes the nearest of any clock, and its scan input gets a hold delay below.
  if {$clock eq "clk"} {
    set root [[$block findBTerm clk] getNet]
  } else {
    set root [[[find_inst $block $clock] findITerm GCLK] getNet]
  }
  set tree [dict create]
  foreach net [tree_nets $root] {
    dict set tree [$net getName] 1
  }
  set nearest NULL
  set nearest_other NULL
  foreach chain [dict keys $chains] {
    if {[llength [dict get $chains $chain]] > $shortest} continue
    foreach member [dict get $chains $chain] {
      set sink [find_inst $block $member]
      if {[$sink getGroup] ne "NULL"} continue
      if {[dict exists $tree [[[$sink findITerm CLK] getNet] getName]]} {
        if {$nearest eq "NULL" || [distance $flop $sink] < [distance $flop $nearest]} {
          set nearest $sink
        }
      } elseif {$nearest_other eq "NULL" || [distance $flop $sink] < [distance $flop $nearest_other]} {
        set nearest_other $sink
      }
    }
  }
  if {$nearest eq "NULL"} {
    set nearest $nearest_other
  }
  if {$nearest eq "NULL"} {
    error "no chained flop for $name"
  }
  set reach [expr {[distance $flop $nearest] / double($dbu)}]
  $flop setLocation {*}[$nearest getLocation]

  # the clock leaf of the nearest flop on the same clock, the ungated tree or the tree of the same gate
  set clocked NULL
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $flop || [$iterm getMTerm] ne [[$sink getMaster] findMTerm CLK]} continue
      if {![string match SDFH* [[$sink getMaster] getName]]} continue
      if {$clocked eq "NULL" || [distance $flop $sink] < [distance $flop $clocked]} {
        set clocked $sink
      }
    }
  }
  if {$clocked eq "NULL"} {
    error "no flop on the clock of $name"
  }

  # the flop joins its neighbour, so that the scan hop stays short; its cone follows in placement
  set clock_net [[$clocked findITerm CLK] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net

  # the new flop goes into the link behind its neighbour, or ahead of it at the end of a chain
  set neighbour [string map {\\ {}} [$nearest getName]]
  set chain [dict get $chain_of $neighbour]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $neighbour]
  if {$index < [llength $members] - 1} {
    set next [find_inst $block [lindex $members [expr {$index + 1}]]]
    set at [expr {$index + 1}]
  } else {
    set next $nearest
    set at $index
  }
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]

  # a hop from another clock leaf misses hold by about 25 ps at SS and FF, so it gets a delay cell
  set source_clock NULL
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set source_clock [[$iterm getInst] findITerm CLK]
    }
  }
  if {$source_clock ne "NULL" && [$source_clock getNet] ne $clock_net} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $hold_delay_cell] eco_hold_[llength $hold_cells]]
    set delayed [odb::dbNet_create $block eco_hold_net_[llength $hold_cells]]
    [$delay findITerm A] connect $link
    [$delay findITerm Y] connect $delayed
    [$flop findITerm SI] connect $delayed
    $delay setLocation {*}[$flop getLocation]
    lappend hold_cells [$delay getName]
    lappend touched [$delayed getName]
    puts "eco: $name takes its scan input from another clock leaf, through [$delay getName]"
  } else {
    [$flop findITerm SI] connect $link
  }
  dict set chains $chain [linsert $members $at $name]
  dict set chain_of $name $chain

  lappend touched [$clock_net getName] [$enable_net getName] [$link getName] [[[$flop findITerm QN] getNet] getName]
  puts [format "eco: %s in chain %s at %d beside %s, %.1f um from its first place, clocked by %s" $name $chain $at \
    $neighbour $reach [$clock_net getName]]
}
global_connect

set chain_lines [list "# chain position instance; every flop drives the next scan input from QN"]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    lappend chain_lines "$chain $position $name"
    incr position
  }
}
write_lines $out/eco_scan_chains.txt $chain_lines
write_lines $out/eco_2_scan.nets [lsort -unique $touched]
write_lines $out/eco_2_scan.cells $hold_cells
write_db $out/eco_2_scan.odb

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
set dbu [$block getDbUnitsPerMicron]
foreach edit [read_lines $::env(ECO_EDITS)] {
  lassign $edit kind name master reason clock
  if {$kind ne "register" || $reason ne "new register"} continue
  set flop [find_inst $block $name]

  # flops already on the leaves of the same clock, the ungated tree or the tree of the same gate
  if {$clock eq "clk"} {
    set root [[$block findBTerm clk] getNet]
  } else {
    set root [[[find_inst $block $clock] findITerm GCLK] getNet]
  }
  set nearest NULL
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $flop || [$iterm getMTerm] ne [[$sink getMaster] findMTerm CLK]} continue
      if {![string match SDFH* [[$sink getMaster] getName]] || [$sink getGroup] ne "NULL"} continue
      if {![dict exists $chain_of [string map {\\ {}} [$sink getName]]]} continue
      if {$nearest eq "NULL" || [distance $flop $sink] < [distance $flop $nearest]} {
        set nearest $sink
      }
    }
  }
  if {$nearest eq "NULL"} {
    error "no chained flop on the clock of $name"
  }
  set reach [expr {[distance $flop $nearest] / double($dbu)}]

  # the flop joins its neighbour, so that the leaf and the scan hop stay short; its cone follows in placement
  $flop setLocation {*}[$nearest getLocation]
  set clock_net [[$nearest findITerm CLK] getNet]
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
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $members $at $name]
  dict set chain_of $name $chain

  lappend touched [$clock_net getName] [$enable_net getName] [$link getName] [[[$flop findITerm QN] getNet] getName]
  puts [format "eco: %s in chain %s at %d, clocked by %s beside %s, %.1f um from its first place" $name $chain $at \
    [$clock_net getName] $neighbour $reach]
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
write_db $out/eco_2_scan.odb

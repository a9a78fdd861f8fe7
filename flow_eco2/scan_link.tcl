# Scan links of the new flops of an ECO, for a patch with more new flops than chains (release 1.5: 40 flops over
# 16 chains). Release 1.2's stage (flow_eco/scan_link.tcl) took, for each of its 12 flops, the nearest flop of a
# shortest chain and moved the new flop beside it. With 40 flops every chain must take two or three of them to stay
# within one flop of the others, and the chains are columns of the die by location, so that rule moved flops up to
# 139 um away from the logic they serve. Here the new flops are first assigned to chains as a whole: each chain gets
# what it needs to stay balanced, and the sum of the distances from each flop to the nearest flop of its chain on the
# same clock tree is kept small. A new flop then keeps the place that the netlist edit gave it beside its logic, and
# joins its chain behind that nearest flop, the flops linked before it included. A hop from another clock leaf gets
# a delay cell, as in release 1.2; the names of the delay cells never meet those of an earlier ECO.
# The stage then repairs the drive of the nets that the edit and the links touched, and of those alone: a register
# that the new logic reads (the flush start, in every bank) now has loads all over the die on its own output, where
# the routed design read a buffered copy. Every other net and every cell of the routed design is held by dont_touch
# while repair_design buffers and sizes, the holds are taken off after it, and the new buffers are placed with the
# other new cells in the next stage.
set eco_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow_eco]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

set out $::env(ECO_PHYS_DIR)
read_db $out/eco_1_netlist.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains as the start layout links them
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

# a name of the database that no earlier ECO has taken
proc free_name {block prefix kind} {
  set index 0
  while {[expr {$kind eq "inst" ? [$block findInst $prefix$index] : [$block findNet $prefix$index]}] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

# the new flops, with the nets of their clock trees
set flops {}
set trees [dict create]
foreach edit [read_lines $::env(ECO_EDITS)] {
  lassign $edit kind name master reason clock
  if {$kind ne "register" || $reason ne "new register"} continue
  lappend flops [list $name $clock]
  if {![dict exists $trees $clock]} {
    if {$clock eq "clk"} {
      set root [[$block findBTerm clk] getNet]
    } else {
      set root [[[find_inst $block $clock] findITerm GCLK] getNet]
    }
    set tree [dict create]
    foreach net [tree_nets $root] {
      dict set tree [$net getName] 1
    }
    dict set trees $clock [list $root $tree]
  }
}

# the nearest flop of a chain, on the flop's own clock tree where the chain has one there
# returns {flop distance same-tree}
proc nearest_member {block flop tree members} {
  set same NULL
  set other NULL
  foreach member $members {
    set sink [find_inst $block $member]
    if {$sink eq $flop || [$sink getGroup] ne "NULL"} continue
    if {[dict exists $tree [[[$sink findITerm CLK] getNet] getName]]} {
      if {$same eq "NULL" || [distance $flop $sink] < [distance $flop $same]} {
        set same $sink
      }
    } elseif {$other eq "NULL" || [distance $flop $sink] < [distance $flop $other]} {
      set other $sink
    }
  }
  if {$same ne "NULL"} {
    return [list $same [distance $flop $same] 1]
  }
  if {$other ne "NULL"} {
    return [list $other [distance $flop $other] 0]
  }
  return {NULL 0 0}
}

# Balance: after the links, every chain holds `base` or `base + 1` flops, so chain c needs base - length(c) flops
# and may take one more; the flops that are left after every chain has its need fill `extra` of those last places.
set count [llength $flops]
set total $count
foreach chain [dict keys $chains] {
  incr total [llength [dict get $chains $chain]]
}
set chain_count [dict size $chains]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set slots {}
foreach chain [lsort -integer [dict keys $chains]] {
  set length [llength [dict get $chains $chain]]
  if {$length > $base + ($extra > 0 ? 1 : 0)} {
    error "chain $chain already holds $length flops, more than the $base to [expr {$base + 1}] after the links"
  }
  for {set need $length} {$need < $base} {incr need} {
    lappend slots [list $chain 1]
  }
  if {$extra > 0} {
    lappend slots [list $chain 0]
  }
}

# the cost of a flop in a chain: the distance to the chain's nearest flop, with 100 um more where the chain has no
# flop on the same clock tree
set penalty [expr {100 * $dbu}]
set costs [dict create]
foreach entry $flops {
  lassign $entry name clock
  set flop [find_inst $block $name]
  set tree [lindex [dict get $trees $clock] 1]
  foreach chain [dict keys $chains] {
    lassign [nearest_member $block $flop $tree [dict get $chains $chain]] member reach same
    dict set costs $name $chain [expr {$reach + ($same ? 0 : $penalty)}]
  }
}

# greedy assignment, the places that a chain needs first, then swaps and moves while the sum falls
set pairs {}
for {set slot 0} {$slot < [llength $slots]} {incr slot} {
  lassign [lindex $slots $slot] chain needed
  foreach entry $flops {
    set name [lindex $entry 0]
    lappend pairs [list [expr {$needed ? 0 : 1}] [dict get $costs $name $chain] $name $slot]
  }
}
set pairs [lsort -real -index 1 $pairs]
set pairs [lsort -integer -index 0 $pairs]
set slot_of [dict create]
set taken [dict create]
foreach pair $pairs {
  lassign $pair - cost name slot
  if {[dict exists $slot_of $name] || [dict exists $taken $slot]} continue
  dict set slot_of $name $slot
  dict set taken $slot $name
}
if {[dict size $slot_of] != $count} {
  error "only [dict size $slot_of] of $count new flops found a place in a chain"
}
proc slot_cost {name slot} {
  return [dict get $::costs $name [lindex $::slots $slot 0]]
}
set better 1
while {$better} {
  set better 0
  set names [dict keys $slot_of]
  foreach a $names {
    foreach b $names {
      if {[string compare $a $b] >= 0} continue
      set sa [dict get $slot_of $a]
      set sb [dict get $slot_of $b]
      if {[slot_cost $a $sb] + [slot_cost $b $sa] < [slot_cost $a $sa] + [slot_cost $b $sb]} {
        dict set slot_of $a $sb
        dict set slot_of $b $sa
        dict set taken $sb $a
        dict set taken $sa $b
        set better 1
      }
    }
    # a flop in a place that no chain needs may take another such place that is free
    set sa [dict get $slot_of $a]
    if {[lindex $slots $sa 1]} continue
    for {set slot 0} {$slot < [llength $slots]} {incr slot} {
      if {[dict exists $taken $slot] || [lindex $slots $slot 1]} continue
      if {[slot_cost $a $slot] < [slot_cost $a $sa]} {
        dict unset taken $sa
        dict set slot_of $a $slot
        dict set taken $slot $a
        set sa $slot
        set better 1
      }
    }
  }
}

set touched {}
set hold_cells {}
set hold_delay_cell HB4xp67_ASAP7_75t_L
set sum 0.0
set longest 0.0
foreach entry $flops {
  lassign $entry name clock
  set flop [find_inst $block $name]
  lassign [dict get $trees $clock] root tree
  set chain [lindex $slots [dict get $slot_of $name] 0]

  # the nearest flop of the chain, the new flops linked before this one included
  lassign [nearest_member $block $flop $tree [dict get $chains $chain]] nearest reach same
  if {$nearest eq "NULL"} {
    error "no chained flop for $name in chain $chain"
  }
  set reach [expr {$reach / double($dbu)}]
  set sum [expr {$sum + $reach}]
  set longest [expr {max($longest, $reach)}]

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
  set clock_net [[$clocked findITerm CLK] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net

  # the new flop goes into the link behind its neighbour, or ahead of it at the end of a chain
  set neighbour [string map {\\ {}} [$nearest getName]]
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
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $hold_delay_cell] [free_name $block eco_hold_ inst]]
    set delayed [odb::dbNet_create $block [free_name $block eco_hold_net_ net]]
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
  puts [format "eco: %s in chain %s at %d beside %s, %.1f um away%s, clocked by %s" $name $chain $at \
    $neighbour $reach [expr {$same ? "" : " on another clock tree"}] [$clock_net getName]]
}
global_connect

# drive repair on the touched nets; clock nets stay as the tree built them
set free_nets [dict create]
foreach name [concat [read_lines $out/eco_1_netlist.nets] $touched] {
  dict set free_nets $name 1
}
set new_cells [dict create]
foreach name [concat [read_lines $out/eco_1_netlist.cells] $hold_cells] {
  dict set new_cells $name 1
}
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  set free [dict exists $free_nets [$net getName]]
  if {$free && [$net getSigType] eq "SIGNAL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] eq [[[$iterm getInst] getMaster] findMTerm CLK]} {
        set free 0
        break
      }
    }
  } else {
    set free 0
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# a level whose settings name no margin takes that of flow_eco2/settings.tcl
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 20
}
source $flow_dir/corners.tcl
source [file join $platform_dir setRC.tcl]
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
foreach object $held {
  $object setDoNotTouch 0
}
set buffers 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend hold_cells $name
    incr buffers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $new_cells $name]} {
      error "the drive repair resized $name of the routed design"
    }
    incr resized
  }
}
puts [format "eco: drive repair on %d touched nets, %d buffers added, %d new cells resized, margin %d%%" \
  [dict size $free_nets] $buffers $resized $eco_slew_margin]

set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
puts [format "eco: scan links, %d new flops, %.1f um to the chain on average, %.1f um at most, chains of %d to %d flops" \
  $count [expr {$count ? $sum / $count : 0}] $longest [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]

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

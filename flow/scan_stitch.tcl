set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "$flop_count scan flops for $scan_chain_count chains"
}

set chains_by_pin {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend chains_by_pin [list [[$bterm getBBox] xMin] $chain]
}
set chains_by_pin [lsort -integer -index 0 $chains_by_pin]

set band [expr {round($scan_band_height * $dbu)}]
set scan_en [port_net $block scan_en]
set chain_file [open $::env(PHYS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance; every flop drives the next scan input from QN"
set start 0
for {set column 0} {$column < $scan_chain_count} {incr column} {
  set chain [lindex $chains_by_pin $column 1]
  set end [expr {($column + 1) * $flop_count / $scan_chain_count}]
  set members {}
  foreach entry [lrange $flops $start [expr {$end - 1}]] {
    lappend members [lindex $entry 1]
  }
  set start $end
  set half [expr {[llength $members] / 2}]
  set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $members $half end] $band 0]]

  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # scan_out is tied low in the netlist
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    remove_dangling $tie_net
  }
  $out_port connect $previous
  puts "scan stitch: chain $chain has $position flops"
}
close $chain_file

write_db $::env(PHYS_DIR)/4_scan_stitch.odb
write_def $::env(PHYS_DIR)/4_scan_stitch.def

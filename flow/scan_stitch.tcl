set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan.tcl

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

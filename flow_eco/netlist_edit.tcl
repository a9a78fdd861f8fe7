set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/9_finish.odb
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_PHYS_DIR)

set edits [read_lines $::env(ECO_EDITS)]

# nets of the new netlist get a prefix, so that they never meet a name of the routed design
proc new_net {block name} {
  set net [$block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
  }
  return $net
}

proc leaf_net {block reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      return [new_net $block [lindex $reference 1]]
    }
    register - gate - macro {
      set inst [find_inst $block [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[lindex $reference 1] has nothing on [lindex $reference 2]"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      set net [$bterm getNet]
      # a port buffer keeps the pin to one cell, so logic reads its output
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match *_port_buffer [[[lindex $loads 0] getInst] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    default {
      error "no leaf of kind $kind is handled: $reference"
    }
  }
}

# new registers as scan flops, and the next-state nets of changed registers
set added {}
set rewired {}
set rewired_names {}
set scan_flops {}
foreach edit $edits {
  if {[lindex $edit 0] ne "register"} continue
  lassign $edit - name master reason clock data output
  puts "eco: register $name, $reason"
  if {$reason eq "new register"} {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
      error "no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] [escaped $name]]
    [$inst findITerm QN] connect [new_net $block $output]
    lappend added $inst
    lappend scan_flops [list $inst $clock]
  } else {
    set inst [find_inst $block $name]
    set old [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    lappend rewired $old
    lappend rewired_names [$old getName]
  }
  [$inst findITerm D] connect [leaf_net $block $data]
}

# cone logic of the new netlist
foreach edit $edits {
  if {[lindex $edit 0] ne "cell"} continue
  lassign $edit - name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [leaf_net $block $reference]
  }
  lappend added $inst
}
foreach edit $edits {
  if {[lindex $edit 0] ne "output"} continue
  lassign $edit - port reference
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [leaf_net $block $reference]
  lappend rewired $old
  lappend rewired_names [$old getName]
  puts "eco: output $port"
}

# old cone logic that now drives nothing goes, one level after the other
# a net can be queued again by a second driver removed before it is visited
set removed 0
set pending $rewired
set destroyed [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $net]} continue
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set live 1
    }
  }
  if {$live} continue
  if {$driver ne "NULL"} {
    if {![removable $driver]} continue
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
        set others 1
      }
    }
    if {$others} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    lappend pending {*}[lsort -unique $inputs]
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

pull_place $added
global_connect

set flops [llength $scan_flops]
puts [format "eco: netlist edit, %d cells added (%d registers), %d cells removed, %d registers rewired" \
  [llength $added] $flops $removed [expr {[llength $rewired]}]]

write_db $out/eco_1_netlist.odb
write_lines $out/eco_1_netlist.cells [lmap inst $added {$inst getName}]
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach name $rewired_names {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched $name
  }
}
write_lines $out/eco_1_netlist.nets [lsort -unique $touched]
set record [open $out/reports/eco_1_netlist.rpt w]
foreach edit $edits {
  if {[lindex $edit 0] eq "register"} {
    puts $record "eco: register [lindex $edit 1], [lindex $edit 3]"
  }
}
puts $record "eco: cells added [llength $added]"
puts $record "eco: cells removed $removed"
close $record

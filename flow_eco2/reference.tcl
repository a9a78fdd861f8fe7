# The synthesized netlist of an ECO level built as an ECO: the netlist that the start's layout was synthesized from,
# with the same kind of cone edits that the level makes on the routed database (flow_eco2/cone_reuse.py, computed
# against this netlist rather than the routed one). Sign-off proves the routed netlist equal to it, and the routed
# netlist equal to the RTL with every patch.
#
# REFERENCE_STEP=start writes the start's netlist as the layout tool writes netlists, for cone_reuse.py to read;
# REFERENCE_STEP=edit applies the edits and writes the reference netlist. New registers are plain flip-flops, as
# synthesis gives them; scan is inserted in the layout alone.
#
# Inputs: REFERENCE_START (synthesized netlist), REFERENCE_DIR (output folder), REFERENCE_EDITS (edit step only).

set eco2_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco2_dir] flow]
source $flow_dir/settings.tcl
source [file join [file dirname $eco2_dir] flow_eco eco_common.tcl]
set_thread_count 1

set out $::env(REFERENCE_DIR)
set step $::env(REFERENCE_STEP)

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $data_sram.lef]
read_lef [file join $platform_dir lef $tag_sram.lef]
source $flow_dir/libraries.tcl
read_verilog $::env(REFERENCE_START)
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "start"} {
  write_verilog $out/start.v
  puts "reference: start netlist, [llength [$block getInsts]] cells"
  exit 0
}
if {$step ne "edit"} {
  error "REFERENCE_STEP is start or edit, not $step"
}

proc reference_net {block name} {
  set net [$block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
  }
  return $net
}

proc reference_leaf {block reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [reference_net $block $name]
    }
    register - gate - macro {
      set net [[[find_inst $block $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name has nothing on $pin"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} {
        error "port $name has no net"
      }
      return $net
    }
    default {
      error "no leaf of kind $kind is handled: $reference"
    }
  }
}

set edits [read_lines $::env(REFERENCE_EDITS)]
set added 0
set new_registers 0
set rewired {}
foreach edit $edits {
  if {[lindex $edit 0] ne "register"} continue
  lassign $edit - name master reason clock data output
  if {$reason eq "new register"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
      error "register $name of $master could not be made"
    }
    [$inst findITerm QN] connect [reference_net $block $output]
    # the clock is the port or a clock gate's output, as the flip-flop's copy in the new netlist reads it
    if {$clock eq "clk"} {
      set clock_net [[$block findBTerm clk] getNet]
    } else {
      set clock_net [[[find_inst $block $clock] findITerm GCLK] getNet]
    }
    [$inst findITerm CLK] connect $clock_net
    incr added
    incr new_registers
  } else {
    set inst [find_inst $block $name]
    lappend rewired [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
  }
  [$inst findITerm D] connect [reference_leaf $block $data]
}
foreach edit $edits {
  switch [lindex $edit 0] {
    register {}
    cell {
      lassign $edit - name master connections
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
      if {$inst eq "NULL"} {
        error "cell $name of $master could not be made"
      }
      foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [reference_leaf $block $reference]
      }
      incr added
    }
    output {
      lassign $edit - port reference
      set bterm [$block findBTerm $port]
      lappend rewired [$bterm getNet]
      $bterm disconnect
      $bterm connect [reference_leaf $block $reference]
    }
    default {
      error "an edit of an unknown kind: $edit"
    }
  }
}

# logic that drives nothing any more goes, one level after the other
set removed 0
set pending $rewired
set destroyed [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} continue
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
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} continue
      if {[$iterm isOutputSignal] && $other ne $net} {
        set others 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$others} continue
    odb::dbInst_destroy $driver
    incr removed
    lappend pending {*}[lsort -unique $inputs]
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

write_verilog $out/rau.synth.v
puts [format "reference: %d cells added (%d registers), %d cells removed, %d nets rewired, %d cells" \
  $added $new_registers $removed [llength $rewired] [llength [$block getInsts]]]

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $thread_count

read_db $::env(PHYS_DIR)/1_floorplan.odb
source $flow_dir/libraries.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# each DFFHQN flop becomes the SDFH of the same drive, whose only output is QN as well
set swapped 0
set foreign {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDF|ICG)} $name] || [$master findMTerm CLK] eq "NULL"} continue
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    lappend foreign "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
if {[llength $foreign] > 0} {
  error "[llength $foreign] clocked cells have no scan twin, such as [lrange $foreign 0 4]"
}
puts "scan swap: $swapped flops now scan flops"

global_connect
check_supplies $block

write_db $::env(PHYS_DIR)/2_scan_swap.odb
write_def $::env(PHYS_DIR)/2_scan_swap.def

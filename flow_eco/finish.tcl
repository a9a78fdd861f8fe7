set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
if {[info exists ::env(PHYS_HOOK)]} {
  source $::env(PHYS_HOOK)
}
source $flow_dir/checks.tcl
source $eco_dir/eco_common.tcl
set_thread_count $thread_count

set out $::env(ECO_PHYS_DIR)
read_db $out/eco_4_route.odb
source $flow_dir/corners.tcl
set block [ord::get_db_block]

check_placement
check_macros $block
check_supplies $block

# the extraction below drops the router's patches, so the layout is written first
write_db $out/eco_final.odb
write_def $out/eco_final.def
write_verilog $out/eco_final.v

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $out/eco_final.spef

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    incr cells
  }
}
set summary [open $out/reports/eco_final.rpt w]
puts $summary "eco: finish, $cells cells"
close $summary
puts "eco: finish, $cells cells"

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner; the first one read sets ps and fF, so the SRAM views in ns come last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $kit/setRC.tcl

# the weak cells the kit bars, scan flops (swapped in after the floorplan), flops without a scan twin and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
link_design

# nets that reports must name as the RTL does
if {[info exists ::env(SYNTH_KEEP_NETS)] && [llength $::env(SYNTH_KEEP_NETS)]} {
    set kept [get_nets $::env(SYNTH_KEEP_NETS)]
    if {![llength $kept]} {
        error "no net matches SYNTH_KEEP_NETS ($::env(SYNTH_KEEP_NETS))"
    }
    set_dont_touch $kept
}

# an always-enabled gate would otherwise be folded into the clock net
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# results
file mkdir $out/reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.synth.v

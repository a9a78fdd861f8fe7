set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(PAIR_CORNER)
set_thread_count $::env(PAIR_THREADS)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach flavor {LVT SLVT} {
  foreach liberty [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]]] {
    read_liberty $liberty
  }
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_lef [file join $platform_dir lef $sram.lef]
  read_liberty [file join $platform_dir lib NLDM $sram.lib]
}

# both instances as the routed macro netlist with its own parasitics
read_verilog $::env(RAU_NETLIST)
read_verilog $::env(PAIR_NETLIST)
link_design -hier [expr {[info exists ::env(PAIR_TOP)] ? $::env(PAIR_TOP) : "rau_pair"}]
read_spef $::env(PAIR_SPEF)
foreach instance {u_west u_east} {
  read_spef -path $instance $::env(RAU_SPEF)
}

set ::clock_tree_built 1
read_sdc [file join constraints rau_pair_func.sdc]
set_propagated_clock [get_clocks clk]
source $::env(SDC_HELPER)

# clock pins of each instance that the mean counts; the SRAM clock pins are among them in this session, which moves
# the mean by less than 0.1 ps
foreach instance {u_west u_east} {
  set sinks($instance) 0
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {[info exists sinks($instance)]} {
    incr sinks($instance)
  }
}
if {$sinks(u_west) == 0 || $sinks(u_west) != $sinks(u_east)} {
  error "clk reaches $sinks(u_west) clock pins in u_west and $sinks(u_east) in u_east"
}

set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  error "no clock arrival at the registers of the pair at $corner"
}

set file [open $::env(PAIR_LATENCY_OUT) w]
puts $file [format "dict set array_clock_latency %s %.1f" $corner $mean]
close $file
puts [format "array latency: %s %.1f ps over %d clock pins in each instance" $corner $mean $sinks(u_west)]

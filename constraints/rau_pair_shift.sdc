create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: the chains of both instances are timed through the scan inputs and their clock gates are held open
set_case_analysis 1 [get_ports {w_scan_en e_scan_en}]

# array clock, as in the functional mode: the ports count from the mean clock arrival at the registers of both instances
create_clock -name array_clk -period 10000
set_clock_uncertainty -setup 35 [get_clocks array_clk]
set_clock_uncertainty -hold 10 [get_clocks array_clk]

set latency_file build/rau_pair/timing/array_latency.tcl
if {[info exists ::env(PAIR_ARRAY_LATENCY)]} {
    set latency_file $::env(PAIR_ARRAY_LATENCY)
}
if {[file exists $latency_file]} {
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set latency_corner $::env(SIGNOFF_CORNER)
    } else {
        set latency_corner $::env(PAIR_CORNER)
    }
    source $latency_file
    set_clock_latency -source [dict get $array_clock_latency $latency_corner] [get_clocks array_clk]
} elseif {[llength [get_libs -quiet rau_*]] || [llength [get_cells -quiet u_west/*]]} {
    # The views and the flat netlists both carry the insertion delay of the instances, which the port budgets must
    # then count, so a session that times through them stops here. Only make pair-array-latency measures without it,
    # and synthesis sees neither.
    if {![info exists ::env(PAIR_LATENCY_OUT)]} {
        error "$latency_file is missing: run make pair-array-latency, since without it the port budgets leave out the clock insertion delay of both instances"
    }
}

# tester on every port
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock array_clk -max 4000 $tester_inputs
set_input_delay -clock array_clk -min 0 $tester_inputs
set_output_delay -clock array_clk -max 4000 [all_outputs]
set_output_delay -clock array_clk -min 0 [all_outputs]

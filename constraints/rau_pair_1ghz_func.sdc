create_clock -name clk -period 1000 [get_ports clk]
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

# shift paths are timed at 100 MHz in the shift mode, so both scan enables are held low here
set_case_analysis 0 [get_ports {w_scan_en e_scan_en}]

# array clock
# The registers of the pair all lie inside u_west and u_east, and the macro views count each instance's insertion
# delay into their arcs. The router and the neighbouring instances are clocked with those registers, so the ports are
# timed against a virtual clock whose source latency is the mean clock arrival at them, measured flat at each corner
# by make pair-array-latency. Counted from the clk port, the budgets would leave that insertion delay out.
create_clock -name array_clk -period 1000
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

# router ingress and egress of both instances
set router_inputs [get_ports {w_ig_valid w_ig_flit w_eg_credit e_ig_valid e_ig_flit e_eg_credit}]
set_input_delay -clock array_clk -max 400 $router_inputs
set_input_delay -clock array_clk -min 0 $router_inputs
set router_outputs [get_ports {w_ig_credit w_eg_valid w_eg_flit e_ig_credit e_eg_valid e_eg_flit}]
set_output_delay -clock array_clk -max 451 $router_outputs
set_output_delay -clock array_clk -min 0 $router_outputs

# through bus, west of u_west and east of u_east
set west_inputs [get_ports {thru_w_data thru_w_side}]
set_input_delay -clock array_clk -max 502 $west_inputs
set_input_delay -clock array_clk -min 0 $west_inputs
set east_outputs [get_ports {thru_e_data thru_e_side}]
set_output_delay -clock array_clk -max 502 $east_outputs
set_output_delay -clock array_clk -min 0 $east_outputs

# reset and scan of both instances
set south_inputs [get_ports {w_rst_n w_scan_en w_scan_in e_rst_n e_scan_en e_scan_in}]
set_input_delay -clock array_clk -max 400 $south_inputs
set_input_delay -clock array_clk -min 0 $south_inputs
set scan_outputs [get_ports {w_scan_out e_scan_out}]
set_output_delay -clock array_clk -max 451 $scan_outputs
set_output_delay -clock array_clk -min 0 $scan_outputs

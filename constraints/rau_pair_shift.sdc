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

source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# tester on every port
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$port_clock -max 4000 $tester_inputs
set_input_delay {*}$port_clock -min 0 $tester_inputs
set_output_delay {*}$port_clock -max 4000 [all_outputs]
set_output_delay {*}$port_clock -min 0 [all_outputs]

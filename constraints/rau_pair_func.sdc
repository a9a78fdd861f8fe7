create_clock -name clk -period 1176 [get_ports clk]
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

source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# router ingress and egress of both instances
set router_inputs [get_ports {w_ig_valid w_ig_flit w_eg_credit e_ig_valid e_ig_flit e_eg_credit}]
set_input_delay {*}$port_clock -max 470 $router_inputs
set_input_delay {*}$port_clock -min 0 $router_inputs
set router_outputs [get_ports {w_ig_credit w_eg_valid w_eg_flit e_ig_credit e_eg_valid e_eg_flit}]
set_output_delay {*}$port_clock -max 530 $router_outputs
set_output_delay {*}$port_clock -min 0 $router_outputs

# through bus, west of u_west and east of u_east
set west_inputs [get_ports {thru_w_data thru_w_side}]
set_input_delay {*}$port_clock -max 590 $west_inputs
set_input_delay {*}$port_clock -min 0 $west_inputs
set east_outputs [get_ports {thru_e_data thru_e_side}]
set_output_delay {*}$port_clock -max 590 $east_outputs
set_output_delay {*}$port_clock -min 0 $east_outputs

# reset and scan of both instances
set south_inputs [get_ports {w_rst_n w_scan_en w_scan_in e_rst_n e_scan_en e_scan_in}]
set_input_delay {*}$port_clock -max 470 $south_inputs
set_input_delay {*}$port_clock -min 0 $south_inputs
set scan_outputs [get_ports {w_scan_out e_scan_out}]
set_output_delay {*}$port_clock -max 530 $scan_outputs
set_output_delay {*}$port_clock -min 0 $scan_outputs

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# thru_e drives the thru_w pin of the east neighbour, which meets one buffer beside the pin and reads
# 0.61 to 1.08 fF in this block's own timing views, so the 3 fF above covers it
set_load 3 [get_ports {thru_e_data thru_e_side}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have only a typical view, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# the early factor scales hold checks, so both check factors are above 1 to widen setup and hold of the SRAM pins
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # shift paths are timed at 100 MHz in the shift mode, so scan_en is held low here
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# router ingress and egress
set router_inputs [get_ports {ig_valid ig_flit eg_credit}]
set_input_delay {*}$port_clock -max 400 $router_inputs
set_input_delay {*}$port_clock -min 0 $router_inputs
set router_outputs [get_ports {ig_credit eg_valid eg_flit}]
set_output_delay {*}$port_clock -max 451 $router_outputs
set_output_delay {*}$port_clock -min 0 $router_outputs

# through bus
set west_inputs [get_ports {thru_w_data thru_w_side}]
set_input_delay {*}$port_clock -max 502 $west_inputs
set_input_delay {*}$port_clock -min 0 $west_inputs
set east_outputs [get_ports {thru_e_data thru_e_side}]
set_output_delay {*}$port_clock -max 502 $east_outputs
set_output_delay {*}$port_clock -min 0 $east_outputs

# reset and scan
set south_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$port_clock -max 400 $south_inputs
set_input_delay {*}$port_clock -min 0 $south_inputs
set_output_delay {*}$port_clock -max 451 [get_ports scan_out]
set_output_delay {*}$port_clock -min 0 [get_ports scan_out]

create_clock -name clk -period 10000 [get_ports clk]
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

# shift mode: the chains are timed through the scan inputs of every flop and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# tester on every port
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$port_clock -max 4000 $tester_inputs
set_input_delay {*}$port_clock -min 0 $tester_inputs
set_output_delay {*}$port_clock -max 4000 [all_outputs]
set_output_delay {*}$port_clock -min 0 [all_outputs]

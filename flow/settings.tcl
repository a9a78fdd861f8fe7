# the netlist's top, which is also the macro's name
set design_top rau

# kit
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set vt_flavors {L SL}
set liberty_corner SS
set data_sram fakeram_256x128
set tag_sram fakeram7_256x34
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# placement and repair add no SLVT cells, so that their share stays where synthesis left it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set thread_count 8

# floorplan
# outline fixed at RTL freeze; the width is 25 steps of 8.64 um, a whole number of every routing pitch and
# of the site, so that abutted instances share their tracks
set die_width 216.000
set die_height 153.900
set outline_grid 8.64
set core_margin 1.08
set bank_counts_handled {3 4 5}
# with five banks the row is too short for both SRAMs, so each tag SRAM stands under its data SRAM
set stacked_bank_counts {5}
set sram_halo 2.0
set min_channel_width 13.0
set register_column_width 5.0

# pins
set edge_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
set clock_pin_layer M7
set edge_pin_pitch 0.576
set scan_pin_share 0.12
set ingress_pin_span {0.22 0.47}
set egress_pin_span {0.53 0.86}

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 2.7 0.3}
set m8_strap {1.6 1.0 10.8 2.0}
set m9_strap {1.6 1.0 10.8 2.0}
set tap_distance 25

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set placement_density 0.62

# scan
set scan_chain_count 16
set scan_band_height 2.7

# clock tree
set timing_corners {SS FF}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_route_layers M5-M7
# the SRAM clock pins are fed this far ahead of the mean register arrival at SS, in ps; placement
# estimates read the register tree about 15 ps faster than extraction, so 30 here gives about 45 routed
set sram_clock_lead 30.0
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_tap_radius 120.0
set sram_tap_trials 16

# timing repair
# the kit's delay cells are barred with the other weak cells, but take half the hold buffers that plain buffers do
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 10.0
set hold_margin 12.0
set hold_repair_options {}
set port_buffer BUFx2_ASAP7_75t_L
set port_buffers_kept 0
# the neighbour's thru_e driver sees only this buffer and the wire to it
set buffered_inputs {thru_w_*}
set buffered_input_group west_registers

# routing
set route_bottom_layer M2
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# a speed grade or a derivative lays out its macro with settings of its own, read over these
if {[info exists ::env(PHYS_SETTINGS)]} {
  source $::env(PHYS_SETTINGS)
}

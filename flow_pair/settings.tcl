# kit
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lef [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef]
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set pair_top [expr {[info exists ::env(PAIR_TOP)] ? $::env(PAIR_TOP) : "rau_pair"}]
set macro_master [expr {[info exists ::env(PAIR_MACRO)] ? $::env(PAIR_MACRO) : "rau"}]
set thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]

# floorplan
# the macro origins and the macro width are multiples of 8.64 um, the common pitch of the routing tracks,
# rows and sites, so the pins of both macros stay on the pair's tracks. The south strip is tall enough for one M8 pair.
set west_strip 8.64
set east_strip 8.64
set south_strip 17.28
set core_margin 1.08
set strip_halo 0.54

# pins and port buffers
set port_buffer BUFx2_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_pin_layer M7

# power grid, as in the macro so that the straps line up
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m8_strap {1.6 1.0 10.8}
set m9_strap {1.6 1.0 10.8}
# offset of the first M8 and M9 strap from the core of the macro, whose margin is the same as the pair's
set macro_strap_offset 2.0
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M5-M7
set route_bottom_layer M2
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

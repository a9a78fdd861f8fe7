set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach sram {fakeram_256x128 fakeram7_256x34} {
  read_lef [file join $platform_dir lef $sram.lef]
}
read_def $::env(PAIR_RAU_DEF)
write_abstract_lef -bloat_occupied_layers $::env(PAIR_TRIAL_LEF)

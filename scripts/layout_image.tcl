set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef fakeram_256x128.lef]
read_lef [file join $platform_dir lef fakeram7_256x34.lef]
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# supply straps and pin labels hide the cells at this size
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)

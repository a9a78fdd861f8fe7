foreach flavor $vt_flavors {
  foreach liberty [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_${flavor}VT_${liberty_corner}_nldm_2*.lib*]]] {
    read_liberty $liberty
  }
}
foreach sram [list $data_sram $tag_sram] {
  read_liberty [file join $platform_dir lib NLDM $sram.lib]
}

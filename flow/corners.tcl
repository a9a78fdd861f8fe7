define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach flavor $vt_flavors {
    foreach liberty [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2*.lib*]]] {
      read_liberty -corner $corner $liberty
    }
  }
  # the SRAMs have one typical view, which serves every corner
  foreach sram [list $data_sram $tag_sram] {
    read_liberty -corner $corner [file join $platform_dir lib NLDM $sram.lib]
  }
}

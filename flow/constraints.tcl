# scan_en is left free so that the scan enable tree and the shift paths are timed and repaired
set ::scan_en_free 1
tee -variable sdc_messages "read_sdc $::env(RAU_FUNC_SDC)"

set unmatched [regexp -all -inline -line {^.*STA-\d+.*(?:not found|empty|matches nothing).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "constraints name objects that do not exist:\n[join $unmatched \n]"
}

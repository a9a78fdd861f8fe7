# every signal pin takes the layer, box and status that the table gives, so that a layout of another netlist
# keeps the pins of the release exactly
set tech [[ord::get_db] getTech]
set table [open $::env(PHYS_PINS)]
set placed 0
while {[gets $table line] >= 0} {
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the pin table names $name, which the netlist does not have"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "the pin table puts $name on $layer_name, which the technology does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  # the database calls the DEF's FIXED firm
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr placed
}
close $table
if {$placed != [llength [$block getBTerms]]} {
  error "the pin table places $placed pins, the netlist has [llength [$block getBTerms]]"
}
puts "pins: $placed pins placed from $::env(PHYS_PINS)"

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set flat_table $::env(VIEWS_FLAT_TABLE)

proc in_ps {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

# setup or hold time at an input, counted from the clock edge at the clk port
proc input_check {port edge kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  if {![$end is_check]} {
    return [list [get_full_name [$end pin]] {}]
  }
  set arrival [in_ps [$end data_arrival_time]]
  set clock [in_ps [$end target_clk_delay]]
  set margin [in_ps [$end margin]]
  if {$kind eq "setup"} {
    set value [expr {$arrival + $margin - $clock}]
  } else {
    set value [expr {$clock + $margin - $arrival}]
  }
  list [get_full_name [$end pin]] $value
}

# latest or earliest arrival at an output, counted from the clock edge at the clk port
proc output_arrival {port edge kind} {
  set delay [expr {$kind eq "late" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_full_name [[$end path] pin]] [in_ps [$end data_arrival_time]]
}

proc port_arcs {port} {
  set name [get_full_name $port]
  set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
  set arcs {}
  foreach kind $kinds {
    foreach edge {rise fall} {
      if {$kind in {setup hold}} {
        set found [input_check $port $edge $kind]
      } else {
        set found [output_arrival $port $edge $kind]
      }
      dict set arcs "$name $kind $edge" $found
    }
  }
  return $arcs
}

if {$side eq "flat"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  foreach liberty $::env(VIEWS_LIBERTY) {
    read_liberty $liberty
  }
  read_def $::env(VIEWS_DEF)
  read_spef $::env(VIEWS_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # the model's arcs count from the clock edge at the clk port, so the port budgets are replaced by zero delays there
  set clock_port [get_ports clk]
  set data_inputs [delete_from_list [all_inputs] $clock_port]
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk [all_outputs]

  set table [open $flat_table w]
  puts $table [list clock [get_full_name $clock_port] [get_property [get_clocks clk] period]]
  foreach port [all_outputs] {
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] \
                    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
    puts $table [list load [get_full_name $port] $load]
  }
  foreach port [concat $data_inputs [all_outputs]] {
    dict for {arc found} [port_arcs $port] {
      puts $table [list arc {*}$arc {*}$found]
    }
  }
  close $table
  puts "views: $corner flat timing of [llength $data_inputs] inputs and [llength [all_outputs]] outputs in [file tail $flat_table]"
  exit 0
}

# model in a top of its own, one instance and a net from each port straight to its pin
set model_file $::env(VIEWS_MODEL)
set work_dir [file dirname $::env(VIEWS_REPORT)]
set widths {}
set ports {}
set bus ""
set stream [open $model_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*type\s*\(\s*"?(\w+)"?\s*\)} $line -> type]} {
  } elseif {[regexp {^\s*bit_from\s*:\s*(\d+)} $line -> from]} {
    dict set widths $type from $from
  } elseif {[regexp {^\s*bit_to\s*:\s*(\d+)} $line -> to]} {
    dict set widths $type to $to
  } elseif {[regexp {^\s*bus\s*\(\s*"?(\w+)"?\s*\)} $line -> bus]} {
  } elseif {$bus ne "" && [regexp {^\s*bus_type\s*:\s*"?(\w+)"?} $line -> type]} {
    dict set ports $bus range [dict get $widths $type]
  } elseif {$bus ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set ports $bus direction $direction
    set bus ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    set single $pin
  } elseif {[info exists single] && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set ports $single direction $direction
    unset single
  }
}
close $stream

set declarations {}
set connections {}
dict for {name port} $ports {
  set range [expr {[dict exists $port range] ? "\[[dict get $port range from]:[dict get $port range to]\] " : ""}]
  lappend declarations "  [dict get $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set macro [expr {[info exists ::env(VIEWS_MACRO)] ? $::env(VIEWS_MACRO) : "rau"}]
set wrapper [file join $work_dir ${macro}_model_$corner.v]
set stream [open $wrapper w]
puts $stream "module ${macro}_model ([join [dict keys $ports] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $macro u_$macro (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

read_liberty $model_file
read_verilog $wrapper
link_design ${macro}_model

# constraints as the flat run had them: clock at the port, zero port delays, the same loads and no input drive
set stream [open $flat_table]
set flat {}
set loads {}
while {[gets $stream row] >= 0} {
  switch [lindex $row 0] {
    clock { lassign $row - clock_name period }
    load { dict set loads [lindex $row 1] [lindex $row 2] }
    arc { dict set flat [join [lrange $row 1 3]] [lrange $row 4 end] }
  }
}
close $stream
create_clock -name clk -period $period [get_ports $clock_name]
set_propagated_clock [all_clocks]
set clock_port [get_ports $clock_name]
set data_inputs [delete_from_list [all_inputs] $clock_port]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
dict for {name load} $loads {
  if {[llength [get_ports -quiet $name]]} {
    set_load $load [get_ports $name]
  }
}

# the integrator's derates, the design-wide lines of the top's own constraints and nothing more
set derates 0
set stream [open $::env(VIEWS_TOP_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$} $line -> when kind factor]} {
    set_timing_derate -$when -$kind $factor
    incr derates
  }
}
close $stream
if {$derates == 0} {
  error "no design-wide set_timing_derate in $::env(VIEWS_TOP_SDC)"
}

# compare
set tolerance [expr {[info exists ::env(VIEWS_TOLERANCE)] ? $::env(VIEWS_TOLERANCE) : 10.0}]
set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner, model [file tail $model_file] under $derates derates of [file tail $::env(VIEWS_TOP_SDC)]"
puts $report [format "%-20s %-6s %-5s %10s %10s %8s  %s" port arc edge model flat diff endpoint]
set failures 0
set compared 0
set largest {}
foreach kind {setup hold late early} {
  dict set largest $kind 0.0
}

set model {}
foreach port [concat $data_inputs [all_outputs]] {
  set model [dict merge $model [port_arcs $port]]
}
set arcs [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
foreach arc $arcs {
  lassign $arc name kind edge
  set flat_found [expr {[dict exists $flat $arc] ? [dict get $flat $arc] : {}}]
  set model_found [expr {[dict exists $model $arc] ? [dict get $model $arc] : {}}]
  if {![dict exists $flat $arc]} {
    puts $report [format "%-20s %-6s %-5s has a pin in the model but is no data port of the layout  FAIL" $name $kind $edge]
    incr failures
    continue
  }
  if {![dict exists $model $arc]} {
    puts $report [format "%-20s %-6s %-5s is a data port of the layout without a pin in the model  FAIL" $name $kind $edge]
    incr failures
    continue
  }
  lassign $flat_found endpoint flat_value
  set model_value [lindex $model_found 1]
  if {![llength $flat_found] && ![llength $model_found]} {
    puts $report [format "%-20s %-6s %-5s %10s %10s" $name $kind $edge none none]
    continue
  }
  if {$flat_value eq "" || $model_value eq ""} {
    set shown_model [expr {$model_value ne "" ? [format %.1f $model_value] : "none"}]
    set shown_flat [expr {$flat_value ne "" ? [format %.1f $flat_value] : "none"}]
    puts $report [format "%-20s %-6s %-5s %10s %10s %8s  %s  FAIL" $name $kind $edge $shown_model $shown_flat - $endpoint]
    incr failures
    continue
  }
  set difference [expr {$model_value - $flat_value}]
  incr compared
  if {abs($difference) > abs([dict get $largest $kind])} {
    dict set largest $kind $difference
  }
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  FAIL"
    incr failures
  }
  puts $report [format "%-20s %-6s %-5s %10.1f %10.1f %8.1f  %s%s" $name $kind $edge $model_value $flat_value $difference $endpoint $verdict]
}
close $report

foreach kind {setup hold late early} {
  puts [format "views: %s %-5s largest difference %6.1f ps" $corner $kind [dict get $largest $kind]]
}
if {$failures} {
  puts "views: $corner FAIL, $failures of the model's arcs differ from flat timing by more than $tolerance ps or have no match"
  exit 1
}
puts "views: $corner PASS, $compared arcs within $tolerance ps of flat timing"

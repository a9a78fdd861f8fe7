set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_MODEL)
set tolerance [expr {[info exists ::env(VIEWS_TOLERANCE)] ? $::env(VIEWS_TOLERANCE) : 10.0}]

# liberty model
proc parse_numbers {text} {
  regsub -all {[\\"\s]+} $text {} text
  split [string trim $text ,] ,
}

proc read_model {file_name} {
  set templates {}
  set arcs {}
  set pin_caps {}
  set template ""
  set pin ""
  set table ""
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    if {$table ne ""} {
      append values $line
      if {[string first ")" $line] >= 0} {
        regexp {values\s*\((.*)\)} $values -> numbers
        dict set arcs $pin $type $edge [list $table_template [parse_numbers $numbers]]
        set table ""
      }
      continue
    }
    if {[regexp {lu_table_template\s*\((\w+)\)} $line -> template]} {
      dict set templates $template {}
    } elseif {$template ne "" && [regexp {(variable_\d)\s*:\s*(\w+)} $line -> key name]} {
      dict set templates $template $key $name
    } elseif {$template ne "" && [regexp {(index_\d)\s*\(\s*"([^"]*)"} $line -> key numbers]} {
      dict set templates $template $key [parse_numbers $numbers]
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set template ""
    } elseif {$pin ne "" && [regexp {^\s*(rise|fall)_capacitance\s*:\s*([-0-9.eE]+)} $line -> edge capacitance]} {
      dict set pin_caps $pin $edge $capacitance
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_type ""
      set early 0
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {sdf_cond\s*:} $line]} {
      # the model keeps its early delays in the arc that has a condition
      set early 1
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\((\w+)\)} $line -> edge table_template]} {
      switch $timing_type {
        setup_rising { set type setup }
        hold_rising { set type hold }
        default { continue }
      }
      set table constraint
      set values ""
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\((\w+)\)} $line -> edge table_template]} {
      if {$timing_type ne "rising_edge"} continue
      set type [expr {$early ? "early" : "late"}]
      set table delay
      set values ""
    }
  }
  close $stream
  list $templates $arcs $pin_caps
}

# linear in each axis, extrapolated beyond the last index as the timers do
proc interpolate {axis values point} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} { return [list 0 0 0.0] }
  set lower 0
  while {$lower < $last - 1 && $point > [lindex $axis $lower+1]} { incr lower }
  set x0 [lindex $axis $lower]
  set x1 [lindex $axis $lower+1]
  list $lower [expr {$lower + 1}] [expr {($point - $x0) / double($x1 - $x0)}]
}

proc table_value {templates table variables} {
  lassign $table template values
  if {$template eq "scalar"} { return [lindex $values 0] }
  set first [dict get $templates $template index_1]
  lassign [interpolate $first $values [dict get $variables [dict get $templates $template variable_1]]] i0 i1 fraction1
  if {![dict exists $templates $template index_2]} {
    set low [lindex $values $i0]
    return [expr {$low + $fraction1 * ([lindex $values $i1] - $low)}]
  }
  set second [dict get $templates $template index_2]
  set columns [llength $second]
  lassign [interpolate $second $values [dict get $variables [dict get $templates $template variable_2]]] j0 j1 fraction2
  set corners {}
  foreach i [list $i0 $i1] {
    set low [lindex $values [expr {$i * $columns + $j0}]]
    set high [lindex $values [expr {$i * $columns + $j1}]]
    lappend corners [expr {$low + $fraction2 * ($high - $low)}]
  }
  lassign $corners low high
  expr {$low + $fraction1 * ($high - $low)}
}

lassign [read_model $model_file] templates model_arcs pin_caps

# flat layout
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# the model's delay arcs carry no derate, because a top derates them like any cell of its own, so the
# global cell derates of the constraints are noted as they are read and applied to the clock to output
set cell_derate {early 1.0 late 1.0}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 3 && [lindex $args 1] eq "-cell_delay" && [lindex $args 0] in {-early -late}} {
    dict set ::cell_derate [string range [lindex $args 0] 1 end] [lindex $args 2]
  }
  sdc_set_timing_derate {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the model's arcs count from the clock edge at the clk port, so the port budgets are replaced by zero delays there
set clock_port [get_ports clk]
set data_inputs [delete_from_list [all_inputs] $clock_port]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

proc in_ps {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

proc port_slew {port edge} {
  expr {double([get_property $port slew_max_$edge])}
}

proc flat_check {port edge kind} {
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

proc flat_output {port edge kind} {
  set delay [expr {$kind eq "late" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_full_name [[$end path] pin]] [in_ps [$end data_arrival_time]]
}

# compare
set clock_slew [port_slew $clock_port rise]
set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner, model [file tail $model_file], clock to output derated by [dict get $cell_derate late] late and [dict get $cell_derate early] early"
puts $report [format "%-20s %-6s %-5s %10s %10s %8s  %s" port arc edge model flat diff endpoint]
set failures 0
set compared 0
set largest {}
foreach kind {setup hold late early} {
  dict set largest $kind 0.0
}

foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set kinds {setup hold}
  } else {
    set kinds {late early}
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] \
                    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
  }
  foreach kind $kinds {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set flat [flat_check $port $edge $kind]
        set variables [dict create related_pin_transition $clock_slew constrained_pin_transition [port_slew $port $edge]]
      } else {
        set flat [flat_output $port $edge $kind]
        # the table counts the pin's own capacitance, which stands for the wire inside the macro, in its load
        set total [expr {$load + [dict get $pin_caps $name $edge]}]
        set variables [dict create input_net_transition $clock_slew total_output_net_capacitance $total]
      }
      set in_model [dict exists $model_arcs $name $kind $edge]
      if {![llength $flat] && !$in_model} {
        puts $report [format "%-20s %-6s %-5s %10s %10s" $name $kind $edge none none]
        continue
      }
      lassign $flat endpoint flat_value
      if {$in_model} {
        set model_value [table_value $templates [dict get $model_arcs $name $kind $edge] $variables]
        if {$kind in {late early}} {
          set model_value [expr {$model_value * [dict get $cell_derate $kind]}]
        }
      }
      if {!$in_model || $flat_value eq ""} {
        set shown_model [expr {$in_model ? [format %.1f $model_value] : "none"}]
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
  }
}
set port_names [lmap port [concat $data_inputs [all_outputs]] { get_full_name $port }]
foreach name [dict keys $model_arcs] {
  if {$name ni $port_names} {
    puts $report [format "%-20s has arcs in the model but is no data port of the layout  FAIL" $name]
    incr failures
  }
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

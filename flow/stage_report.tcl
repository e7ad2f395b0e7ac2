# Reports shared by the stages after placement

# Registers behind the functional ports, found from the paths that reach them
proc port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {![string match {clk} [get_name $port]] && ![string match {test_*} [get_name $port]]} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_check]} {
      dict set registers [get_full_name [[[$path_end vertex] pin] instance]] 1
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {test_*} [get_name $port]]} {
      lappend outputs $port
    }
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set start [lindex [[$path_end path] pins] 0]
    if {![$start is_top_level_port]} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  return [dict keys $registers]
}

# Late arrival is the slow corner's and early arrival the fast corner's
proc report_port_insertion {file} {
  set out [open $file w]
  puts $out [format "%-14s %9s %8s %8s %8s %8s" arrival registers min_ps max_ps mean_ps spread_ps]
  set registers [port_registers]
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach name $registers {
      lappend arrivals [get_property [get_pins $name/CLK] $property]
    }
    set count [llength $arrivals]
    if {$count == 0} {
      puts $out "no port registers"
      break
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $out [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $mean [expr {$high - $low}]]
  }
  close $out
}

# Timing, electrical and size figures of a stage
proc stage_reports {stage} {
  global stage_dir
  set reports $stage_dir/reports
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew > $reports/${stage}_skew.txt
  report_port_insertion $reports/${stage}_port_insertion.txt

  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
        || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set metrics [open $reports/${stage}_metrics.txt w]
  puts $metrics "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $metrics "hold_ps [format %.1f [sta::worst_slack -min]]"
  puts $metrics "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $metrics "cells $cells"
  puts $metrics "cell_area_um2 [format %.0f $area]"
  puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  close $metrics
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

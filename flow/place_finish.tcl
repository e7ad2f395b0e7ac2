# Mirroring, checks and reports of the placement stage

source flow/load.tcl
load_stage $stage_dir/3_place_legal.odb
set_dont_use $::env(SYNTH_DONT_USE)

optimize_mirroring
global_connect
check_placement -verbose

# Reports at the slow corner
estimate_parasitics -placement
set reports $stage_dir/reports
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set metrics [open $reports/place_metrics.txt w]
puts $metrics "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $metrics "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $metrics "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $metrics "cells $cells"
puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $metrics
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $stage_dir/3_place.odb

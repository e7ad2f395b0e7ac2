# Mirroring, checks and reports of the clock tree stage

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/4_cts_legal.odb
set_dont_use $::env(SYNTH_DONT_USE)
set_wire_rc -clock -layer M5

if {[info exists ::env(CLOCK_SPREAD_UW)]} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  source flow/clock_spread.tcl
  detailed_placement
}

optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
write_db $stage_dir/4_cts.odb

# Timing-driven global placement, then scan stitching by location

source flow/load.tcl
load_stage $stage_dir/2_2_pdn.odb
set_dont_use $::env(SYNTH_DONT_USE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
if {$::env(PLACE_GROUPS) ne ""} {
  source flow/place_groups.tcl
}

source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
write_db $stage_dir/3_1_global_place.odb

# Global route, then repair on its parasitics

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/4_cts.odb
set_dont_use $::env(SYNTH_DONT_USE)

# Layers
# Signals take M2 to the level's top layer and the tree M4 to M6. The chip bus bands on M6 are
# kept free by the floorplan's obstructions, which the router honours.
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6 $::env(ROUTE_ADJUSTMENT_M6)

pin_access
global_route -congestion_report_file $stage_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics. Detailed routes came out longer than
# their estimate on some nets, so slew is repaired with a wide margin.
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/global_route_repair_design.rpt

# Extracted wires came out 30 ps slower than the global-route estimate on the
# compare stage, so setup is repaired here with 20 ps to spare
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns $::env(REPAIR_TNS) \
  -sequence "vt_swap,sizeup,swap,buffer,clone,split"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $::env(SYNTH_DONT_USE)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/global_route_repair_timing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
stage_reports global_route
write_db $stage_dir/5_1_global_route.odb

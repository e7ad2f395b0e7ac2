# Detailed route and antenna check

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_1_global_route.odb

set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-M6
detailed_route -output_drc $stage_dir/reports/route_drc.rpt \
  -droute_end_iter 20 -verbose 1
check_antennas -report_file $stage_dir/reports/route_antennas.txt
if {![design_is_routed]} {
  error "route: nets left unrouted"
}
write_db $stage_dir/5_route.odb

# Timing on extracted parasitics, one read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
stage_reports route

# Study (runs/way_model_clock_slew.rst): the top's final netlist against a way model (WAYLIB), worst setup and hold.
# Run from the checkout root with PLATFORM_DIR and VT_TAGS set, C=slow|fast, MODE=func|shift|mbist: sta -exit this file
set corner $::env(C)
source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner $::env(WAYLIB)
read_verilog build/flow/ste/6_final.v
link_design ste
read_spef build/flow/ste/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ste_$::env(MODE).sdc
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set n 0
foreach e [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] { incr n }
puts "setup endpoints below 0: $n"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Study (runs/way_model_clock_slew.rst): the trial ECO database against a way model written at a 50 ps clock
# edge, under sign-off's constraints of one mode and corner. Run with openroad from a checkout whose build holds
# the trial (C=slow|fast, MODE=func|shift|mbist).
set corner $::env(C)
source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner build/flow/ste_way/views/ste_way_$corner.lib
read_db build/flow/ste/5_2_eco.odb
read_spef build/flow/ste/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/ste_$::env(MODE).sdc
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

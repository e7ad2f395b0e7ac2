# One sign-off mode's timing on a level's final database, as the flow reads it
#
# The stages repair against one merged flow SDC. This reads the final
# database and its SPEF with the mode file that sign-off reads (MODE), at
# both corners, so that the flow's last figures can be set beside
# sign-off's.

source flow/load.tcl
set mode $::env(MODE)
read_db $stage_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef
}

set report $stage_dir/reports/mode_timing_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report

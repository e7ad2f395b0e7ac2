# Views of a hardened level: abstract LEF, or the timing model of one corner

source flow/kit.tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set view $::env(VIEW)
set views_dir $stage_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
  read_db $stage_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  exit
}

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output
define_corners $view
foreach lib [kit_libs $view] {
  read_liberty -corner $view $lib
}
read_db $stage_dir/6_final.odb
set timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_spef $stage_dir/6_final.spef
write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib

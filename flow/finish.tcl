# Fill, final database and DEF, timing on extracted parasitics

source flow/load.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_2_eco.odb

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already there
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

# Netlist for the own checks, without physical-only cells
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $stage_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
stage_reports final

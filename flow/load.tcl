# Liberty, corners and parasitics for an OpenROAD stage

source flow/kit.tcl
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set sdc_file constraints/${level}_flow.sdc
set block_names $::env(BLOCKS)
set block_model [expr {[info exists ::env(BLOCK_MODEL)] ? $::env(BLOCK_MODEL) : ""}]
suppress_message STA 1212

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  # hardened blocks by their timing models: placement, tree and routing
  # read the models at an ideal clock edge, and the stages that BLOCK_MODEL
  # names (_clk50) the models at the 50 ps edge that sign-off reads
  # (flow/views.tcl)
  foreach block $block_names {
    read_liberty -corner $corner build/flow/$block/views/${block}_$corner$block_model.lib
  }
}

# The first stage reads LEF, and the later ones the previous database
proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs block_names
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach block $block_names {
    read_lef build/flow/$block/views/$block.lef
  }
}

proc load_stage {odb} {
  global sdc_file platform_dir
  read_db $odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
}

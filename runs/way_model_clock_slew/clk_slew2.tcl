# Study (runs/way_model_clock_slew.rst): clock slew and arrival at the four ways' clk pins.
# Run from the checkout root with PLATFORM_DIR and VT_TAGS set as flow/flow.mk sets them, C=slow|fast: sta -exit this file
source flow/kit.tcl
set corner $::env(C)
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner build/flow/ste_way/views/ste_way_$corner.lib
read_verilog build/flow/ste/6_final.v
link_design ste
read_spef build/flow/ste/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ste_func.sdc
foreach w {0 1 2 3} {
  set p [get_pins u_way$w/clk]
  puts "$corner u_way$w/clk slew [get_property $p slew_max_rise] [get_property $p slew_max_fall] arrival [get_property $p arrival_max_rise]"
}

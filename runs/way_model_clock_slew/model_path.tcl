# Study (runs/way_model_clock_slew.rst): the ret_valid path of u_way3 read against the way's timing model.
# Run from the checkout root with PLATFORM_DIR and VT_TAGS set: sta -exit this file
set corner slow
source flow/kit.tcl
define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner build/flow/ste_way/views/ste_way_slow.lib
read_verilog build/flow/ste/6_final.v
link_design ste
read_spef build/flow/ste/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ste_func.sdc
report_checks -path_delay max -from u_way3/clk -through u_way3/ret_valid -to {u_collect.col_bank[0]_reg/D} -format full_clock_expanded -fields {slew cap input_pin} -digits 1
report_checks -path_delay max -through u_way3/ret_valid -format full_clock_expanded -fields {slew cap} -digits 1

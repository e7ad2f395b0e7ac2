# Study (runs/way_model_clock_slew.rst): the way alone, clock to ret_valid at the load it sees in the top,
# with the clk edge at 0 and 37 ps. Run from the checkout root with PLATFORM_DIR and VT_TAGS set: openroad -exit this file
set view slow
source flow/kit.tcl
define_corners $view
foreach lib [kit_libs $view] { read_liberty -corner $view $lib }
read_db build/flow/ste_way/6_final.odb
set timing_model_view 1
set ::clock_tree_built 1
read_sdc constraints/ste_way.sdc
read_spef build/flow/ste_way/6_final.spef
set_load 20.5 [get_ports ret_valid]
foreach s {0 37} {
  set_input_transition $s [get_ports clk]
  puts "=== clk slew $s"
  report_checks -path_delay max -to [get_ports ret_valid] -format full_clock_expanded -fields {slew cap} -digits 1
}

# ste_way constraints shared by all modes (ps, fF)

# Clock
if {![info exists clock_period]} {
  set clock_period 889
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram has only a typical view, so its arcs get twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
# Timing models are written without drivers, because write_timing_model would
# add the clock driver's delay to every arc of the model.
if {![info exists timing_model_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command interface from the spine registers
set spine_inputs [get_ports {cmd_* rst_n bist_start}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Return interface to the collect register
set spine_outputs [get_ports {ret_* bist_done bist_fail bist_fail_macro* bist_fail_addr*}]
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Test pins, wired through the top from its north edge
set test_inputs [get_ports {test_scan_en test_mbist_mode test_scan_in*}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports test_scan_out*]
set_output_delay {*}$outside -min 0 [get_ports test_scan_out*]

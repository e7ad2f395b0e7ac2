# ste constraints shared by all modes (ps, fF)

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing across the levels names the register that the top alone
# counts from, since the ways' registers would move the mean
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference]]
} else {
  set outside [at_mean_arrival clk]
}

# Request channel from the parser
set_input_delay {*}$outside -max 360 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 360 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Response channel
set_input_delay {*}$outside -max 445 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$outside -max 445 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data*}]

# Event channel
set_input_delay {*}$outside -max 480 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 480 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data*}]

# Reset from the chip's reset controller
set_input_delay {*}$outside -max 445 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test pins
set test_inputs [get_ports {test_scan_en test_mbist_mode test_scan_in*}]
set_input_delay {*}$outside -max 445 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 445 [get_ports test_scan_out*]
set_output_delay {*}$outside -min 0 [get_ports test_scan_out*]

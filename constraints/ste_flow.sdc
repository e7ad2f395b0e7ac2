# ste constraints of the layout flow, with the test pins left free

source constraints/ste.sdc

# test_scan_en switches only around a shift, whose clock is 10 ns, so the flow
# allows it that long; it stays free to keep the chains' hold repair
set_multicycle_path -setup 11 -from [get_ports test_scan_en]
set_multicycle_path -hold 10 -from [get_ports test_scan_en]

# The scan inputs reach only SI pins: sign-off's func and mbist modes hold
# test_scan_en at 0 and set them false (checks/scan_input_proof.tcl proves it
# on the final netlists), and shift runs at 10 ns. The flow gives their
# setup the shift period, as for test_scan_en, and keeps their hold.
set_multicycle_path -setup 11 -from [get_ports test_scan_in*]
set_multicycle_path -hold 10 -from [get_ports test_scan_in*]

# Hold from the test inputs is repaired against 20 ps less delay than the
# budget gives. The flow's mean clock arrival, which the budgets count from,
# reads later than sign-off's (13 ps on final parasitics), and in run
# clean_fc7ef51 a scan input that the flow held with slack missed hold in
# sign-off's shift mode by 2.8 ps.
set_input_delay {*}$outside -min -20 [get_ports {test_scan_in* test_scan_en}]

# test_mbist_mode changes only in reset, and every mode holds it constant
set_false_path -from [get_ports test_mbist_mode]

# Hold across a way's edge reads 17 to 18 ps worse in flat timing than here
# against the way's fast timing model, at every way (runs/top_checks_final.rst),
# so the flow repairs the paths into the ways with 20 ps more hold margin
set_clock_uncertainty -hold 28 [get_pins u_way*/clk]

# The flow's mean clock arrival, which the port budgets count from, read
# 37 ps later at global route and 13 ps later on the final parasitics than
# sign-off's (runs/top_port_reference.rst), so every output looked that much
# easier. The flow repairs the outputs against 40 ps less budget.
set_output_delay {*}$outside -max 400 [get_ports req_ready]
set_output_delay {*}$outside -max 485 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -max 520 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -max 485 [get_ports test_scan_out*]

# ste functional mode

# Scan and memory BIST are off in functional use
set_case_analysis 0 [get_ports test_scan_en]
# The BIST muxes select the functional ports
set_case_analysis 0 [get_ports test_mbist_mode]

source constraints/ste.sdc

# Scan inputs carry no data in this mode: test_scan_en is held at 0 above, so
# every scan flop takes D and no SI pin reaches state. The scan inputs are
# timed in shift mode alone. Flat timing (checks/flat_timing.tcl) proves on
# the final netlists of both levels that every endpoint these ports reach is
# a scan flop's SI pin whose SE pin this case analysis holds at 0.
set_false_path -from [get_ports test_scan_in*]

# ste_way scan shift mode

set clock_period 10000

# Every scan flop takes SI
set_case_analysis 1 [get_ports test_scan_en]
# test_mbist_mode is held low while the chains shift
set_case_analysis 0 [get_ports test_mbist_mode]

source constraints/ste_way.sdc

# ste_way functional mode

# Scan and memory BIST are off in functional use
set_case_analysis 0 [get_ports test_scan_en]
# The BIST muxes select the functional ports
set_case_analysis 0 [get_ports test_mbist_mode]

source constraints/ste_way.sdc

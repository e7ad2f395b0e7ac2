# ste_way memory BIST mode

# The SRAM inputs come from the BIST engine through the wrapper muxes
set_case_analysis 1 [get_ports test_mbist_mode]
# No shift during a BIST run
set_case_analysis 0 [get_ports test_scan_en]

source constraints/ste_way.sdc
